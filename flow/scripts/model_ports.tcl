read_liberty $::env(MODEL)
read_verilog $::env(HARNESS)
link_design $::env(HARNESS_MODULE)
read_sdc $::env(SDC)

# Worst slack of the paths through each port, empty where none is timed
set out [open $::env(SLACK_FILE) w]
foreach port [get_ports *] {
  set line [list [get_full_name $port]]
  foreach min_max {max min} {
    set worst ""
    foreach end [find_timing_paths -through $port -path_delay $min_max -group_path_count 1] {
      set slack [sta::time_sta_ui [$end slack]]
      if { $worst == "" || $slack < $worst } {
        set worst $slack
      }
    }
    lappend line [expr { $worst == "" ? "" : [format %.6f $worst] }]
  }
  puts $out [join $line "\t"]
}
puts $out "end"
close $out

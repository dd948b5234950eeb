# SESSION
# The view session reads every partition as a timing view, and the flat
# session links the partition netlist in.
set view $::env(VIEW)
if { $view == "flat" } {
  source $::env(ATR_ROOT)/checks/link_flat.tcl
} else {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(TOP_NETLIST)
  if { ![link_design atr_top] } {
    puts "FAIL the top does not link"
    exit 1
  }
  read_spef $::env(TOP_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

set partitions [lmap part [get_cells -filter "ref_name == atr_part" *] { get_full_name $part }]
if { [llength $partitions] == 0 } {
  puts "FAIL no atr_part instance in the top netlist"
  exit 1
}

# An unconstrained endpoint reads as an infinite slack and is left empty.
proc endpoint_slack { pin min_max } {
  set slack [get_property $pin slack_$min_max]
  if { ![string is double -strict $slack] || abs($slack) > 1e6 } {
    return ""
  }
  return $slack
}

# Away from an endpoint, the timer's own pin slack can miss the worst path,
# so a partition pin gets the slack of a path search through it. The search
# gives the worst path of each path group.
proc path_slack { min_max args } {
  set worst ""
  foreach end [find_timing_paths {*}$args -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  return [expr { $worst == "" ? "" : [format %.6f $worst] }]
}

# The port budgets count from a register near the mean clock arrival, and the
# flat session may pick another one, so the paths through partition pins are
# also searched between the top's own registers alone.
proc top_pins { pins partitions } {
  set kept {}
  foreach pin $pins {
    if { [lindex [split [get_full_name $pin] /] 0] ni $partitions } {
      lappend kept $pin
    }
  }
  return $kept
}
set top_clock_pins [top_pins [all_registers -clock_pins] $partitions]
set top_data_pins [top_pins [all_registers -data_pins] $partitions]

set out [open $::env(SLACK_FILE) w]

# CLOCK ARRIVAL
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $out [join [list clock $name [mean_clock_arrival $name] "" "" ""] "\t"]
}

# TOP ENDPOINTS
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  if { [lindex [split $name /] 0] in $partitions } {
    continue
  }
  set group [expr { [get_property $pin is_port] ? "top_port" : "top_register" }]
  puts $out [join [list $group $name [endpoint_slack $pin max] [endpoint_slack $pin min] "" ""] "\t"]
}

# PARTITION PINS
# A partition pin of the flat session is hierarchical and has no slack of its
# own. The cell pins on its inner net stand in for it: the loads of an input,
# the driver of an output.
foreach part $partitions {
  foreach pin [get_pins -of_objects [get_cells $part]] {
    set direction [get_property $pin direction]
    set name [get_property $pin name]
    if { $view == "flat" } {
      set inner [[$pin term] net]
      set pins [get_pins -quiet -of_objects $inner -filter "direction == $direction"]
    } else {
      set pins [list $pin]
    }
    if { [llength $pins] == 0 } {
      puts "FAIL $part/$name: no cell pin on its net"
      exit 1
    }
    if { [sta::is_clock [lindex $pins 0]] } {
      continue
    }
    set between [expr { $direction == "input" ? [list -from $top_clock_pins] : [list -to $top_data_pins] }]
    puts $out [join [list partition_$direction $part/$name \
      [path_slack max -through $pins] [path_slack min -through $pins] \
      [path_slack max -through $pins {*}$between] [path_slack min -through $pins {*}$between]] "\t"]
  }
}

puts $out "end"
close $out
puts [format "INFO %s %s, %s session: setup WNS %.3f ns, hold WNS %.3f ns" $::env(MODE) $::env(CORNER) $view \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

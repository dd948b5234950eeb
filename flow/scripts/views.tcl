set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(VIEWS_DIR)
file mkdir $out

# LIBRARIES OF THE CORNER
set cell_libs [dict create \
  slow sg13g2_stdcell_slow_1p08V_125C.lib \
  typ sg13g2_stdcell_typ_1p20V_25C.lib \
  fast sg13g2_stdcell_fast_1p32V_m40C.lib]
set sram_libs [dict create \
  slow RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  typ RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
  fast RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]
read_liberty $platform/lib/[dict get $cell_libs $corner]
if { $level == "atr_top" } {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/[dict get $sram_libs $corner]
  read_liberty $::env(PART_VIEWS_DIR)/atr_part_${mode}_$corner.lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# CONSTRAINTS AND WIRES
set ::clock_tree_built 1
read_sdc $::env(ATR_ROOT)/constraints/${level}_views.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# HALF OF THE MERGED MODEL
# The half has no constraints of its own to hand off, and the join of the two
# halves happens outside the timer.
if { $mode == "merged" } {
  set name ${level}_merged_${corner}_scan_mode$::env(SCAN_MODE)
  write_timing_model -library_name $name -cell_name $level $out/$name.lib
  exit
}

# HAND-OFF CONSTRAINTS
# The constraints are written against the block's ports and clocks alone, so
# that they can be read beside the timing model. The committed files count a
# port delay from the register nearest the mean clock arrival. Here an input
# delay holds its budget plus the mean arrival of its clock at this corner,
# and an output delay its budget less that arrival. A clock generated inside
# the block becomes a virtual clock with the same edges.
set arrival [dict create]
foreach clock [all_clocks] {
  dict set arrival [get_name $clock] [mean_clock_arrival [get_name $clock]]
}
set written $out/${level}_${mode}_$corner.sdc.written
write_sdc -no_timestamp $written
set stream [open $written]
set lines [split [string trimright [read $stream] "\n"] "\n"]
close $stream
file delete $written

set sdc [open $out/${level}_${mode}_$corner.sdc w]
set virtual {}
set explained {}
set port_delays [dict create]
foreach line $lines {
  if { [regexp {^create_generated_clock -name (\S+) -source \[get_ports \{(\S+)\}\] .*\[get_pins } $line -> name source] } {
    set clock [get_clocks $name]
    lassign [lmap edge [$clock waveform] { sta::time_sta_ui $edge }] rise fall
    puts $sdc "# $name is generated inside the block from $source and stands here as a virtual clock."
    puts $sdc [format "create_clock -name %s -period %.4f -waveform {%.4f %.4f}" $name [get_property $clock period] $rise $fall]
    dict set virtual $name $source
    continue
  }
  if { [regexp {^set_propagated_clock \[get_clocks \{(\S+)\}\]$} $line -> name] && [dict exists $virtual $name] } {
    continue
  }
  set delay {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)-reference_pin \[get_pins \{[^\}]*\}\] (\[get_ports \{(.*)\}\])$}
  if { [regexp $delay $line -> direction budget name options ports port] } {
    set mean [dict get $arrival $name]
    if { $name ni $explained } {
      puts $sdc [format "# %s reaches the block's registers %.3f ns after its source edge on average at this corner." $name $mean]
      puts $sdc "# Each input delay below holds its budget plus that time, and each output delay its budget less it."
      lappend explained $name
    }
    set value [expr { $direction == "input" ? $budget + $mean : $budget - $mean }]
    puts $sdc [format "set_%s_delay %.4f -clock \[get_clocks {%s}\] %s%s" $direction $value $name $options $ports]
    dict lappend port_delays $name,$direction $port
    continue
  }
  if { [string match {*get_pins*} $line] || [string match {*-reference_pin*} $line] } {
    puts "FAIL hand-off constraints: no rule for the pin in: $line"
    exit 1
  }
  puts $sdc $line
}

# Clocks generated inside the block
# A virtual clock's registers take and launch data only at its own edges,
# which are every few edges of its source clock. The model times them as
# registers of the source clock, so the port paths get multicycles that
# restore those edges, once the session has shown that no port of the virtual
# clock reaches a register of the source clock.
if { [dict size $virtual] } {
  puts $sdc [string repeat # 79]
  puts $sdc "# Clocks generated inside the block"
  puts $sdc [string repeat # 79]
}
dict for {name source} $virtual {
  foreach clock [all_clocks] {
    if { [get_name $clock] != $name && [get_full_name [get_property $clock sources]] == $source } {
      set master [get_name $clock]
    }
  }
  set inputs [get_ports -quiet [dict get $port_delays $name,input]]
  set outputs [get_ports -quiet [dict get $port_delays $name,output]]
  if { [llength [find_timing_paths -from $inputs -to [get_clocks $master] -path_delay min_max]]
       || [llength [find_timing_paths -from [get_clocks $master] -to $outputs -path_delay min_max]] } {
    puts "FAIL hand-off constraints: a port timed against $name meets a register of $master"
    exit 1
  }
  set ratio [expr { round([get_property [get_clocks $name] period] / [get_property [get_clocks $master] period]) }]
  puts $sdc "# $name rises at one in every $ratio rising edges of $master, and its ports meet only its own registers."
  puts $sdc "set_multicycle_path -setup -end $ratio -from \[get_clocks {$name}\] -to \[get_clocks {$master}\]"
  puts $sdc "set_multicycle_path -hold -end [expr { $ratio - 1 }] -from \[get_clocks {$name}\] -to \[get_clocks {$master}\]"
  puts $sdc "set_multicycle_path -setup -start $ratio -from \[get_clocks {$master}\] -to \[get_clocks {$name}\]"
  puts $sdc "set_multicycle_path -hold -start [expr { $ratio - 1 }] -from \[get_clocks {$master}\] -to \[get_clocks {$name}\]"
}
close $sdc

# TIMING MODELS
# Each corner's model comes from a session with that corner alone, so that the
# fast model never carries the slow clock-to-output delays.
if { $level == "atr_top" } {
  write_timing_model -library_name ${level}_${mode}_$corner -cell_name $level \
    $out/${level}_${mode}_$corner.lib
  if { $mode == "func" && $corner == "slow" } {
    write_abstract_lef -bloat_occupied_layers $out/${level}.lef
  }
}

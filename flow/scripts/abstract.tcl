set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CORNER)
set mode $::env(MODE)
set libs [dict create \
  slow sg13g2_stdcell_slow_1p08V_125C.lib \
  fast sg13g2_stdcell_fast_1p32V_m40C.lib \
  typ sg13g2_stdcell_typ_1p20V_25C.lib]
set out $::env(ABSTRACT_DIR)
file mkdir $out

read_liberty $platform/lib/[dict get $libs $corner]
read_db $::env(RESULTS_DIR)/6_final.odb

# Each view is written from its mode's constraints without the port driver, in
# a session with its corner alone. A model carries no mode, so the functional
# view has the scan controls held low, and the merged view is written in two
# halves, one for each value of scan_mode. The tree is built, so the port
# budgets count from the mean clock arrival and the view holds the insertion
# delay.
set ::clock_tree_built 1
read_sdc $::env(ATR_ROOT)/constraints/atr_part_views.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set name atr_part_${mode}_$corner
if { $mode == "merged" } {
  set name ${name}_scan_mode$::env(SCAN_MODE)
}
write_timing_model -library_name $name -cell_name atr_part $out/$name.lib

if { $mode == "func" && $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $out/atr_part_bloated.lef

  # Metal5 columns over the supply stacks, for the abstract's obstructions
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set columns [open $out/metal5_columns.txt w]
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [[$box getTechLayer] getName] == "Metal4" } {
          puts $columns [format "%.3f %.3f %.3f %.3f" \
            [expr { [$box xMin] / double($units) }] [expr { [$box yMin] / double($units) }] \
            [expr { [$box xMax] / double($units) }] [expr { [$box yMax] / double($units) }]]
        }
      }
    }
  }
  close $columns

  # Antenna areas behind each signal pin
  # A cell pin may give its area once for each layer, so the largest entry
  # counts, and the pins on the port's net add up.
  proc pin_area { entries } {
    set area 0.0
    foreach entry $entries {
      set area [expr { max($area, [lindex $entry 0]) }]
    }
    return $area
  }
  set antennas [open $out/pin_antennas.txt w]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set iterms {}
    if { $net != "NULL" } {
      if { [$net getSigType] in {POWER GROUND} } {
        continue
      }
      set iterms [$net getITerms]
    }
    set gate 0.0
    set diff 0.0
    foreach iterm $iterms {
      set mterm [$iterm getMTerm]
      if { [$iterm getIoType] == "INPUT" && [$mterm hasDefaultAntennaModel] } {
        set gate [expr { $gate + [pin_area [[$mterm getDefaultAntennaModel] getGateArea]] }]
      }
      set diff [expr { $diff + [pin_area [$mterm getDiffArea]] }]
    }
    puts $antennas [format "%s %s %.4f %.4f" [$bterm getName] [$bterm getIoType] $gate $diff]
  }
  close $antennas
}

source [file join [file dirname [info script]] common.tcl]
read_db $::env(ECO_START)
set block [ord::get_db_block]

# FILL
# Fill is taken out whole and put back after routing. Its cells are named by
# row and site, so fill away from the new cells comes back unchanged.
remove_fillers

# LEGALIZE THE NEW CELLS
# Every start cell is locked, so that only the new cells move, and the padding
# of the released flow applies to them.
set new_cells [eco_new_cells $block]
set held {}
foreach inst [$block getInsts] {
  if { [eco_is_new $inst] || [$inst getPlacementStatus] != "PLACED" } {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
set start [dict create]
foreach inst $new_cells {
  dict set start [$inst getName] [$inst getLocation]
}

set keepouts [eco_trunk_keepouts $block]
source $::env(ATR_ROOT)/flow/scripts/padding.tcl
detailed_placement
eco_remove_keepouts $keepouts
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set largest 0
set total 0
foreach inst $new_cells {
  lassign [dict get $start [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  set move [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  set total [expr { $total + $move }]
  set largest [expr { max($largest, $move) }]
}
set units [$block getDbUnitsPerMicron]
puts [format "ECO: %d new cells legalized, %.1f um moved on average, %.1f um at most; %d start cells held." \
  [llength $new_cells] [expr { $total / double($units) / max(1, [llength $new_cells]) }] \
  [expr { $largest / double($units) }] [llength $held]]

write_db $::env(ECO_OUT)

source [file join [file dirname [info script]] common.tcl]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# RESERVED TRACKS AND KEEP-OUT
# The released database keeps the floorplan's routing blockages, which only
# the stock final DEF leaves out. They must be in place before routing.
set reserved 0
set keepout 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] == "Metal5" && [$box yMax] - [$box yMin] == [[$box getTechLayer] getWidth] } {
    incr reserved
  } else {
    incr keepout
  }
}
if { $reserved == 0 || $keepout == 0 } {
  utl::error FLW 940 "The database has $reserved reserved-track and $keepout keep-out blockages."
}
puts "ECO: $reserved reserved Metal5 tracks and $keepout keep-out blockages in place."

# CLOCK TRUNKS
# The trunk rule is given again, in case the ECO put a tree cell on a clock
# net, and the trunks keep their layers.
source $::env(ATR_ROOT)/flow/scripts/clock_trunks.tcl
source $::env(FASTROUTE_TCL)
source $::env(ATR_ROOT)/flow/scripts/trunk_nets.tcl

# INCREMENTAL GLOBAL ROUTE
# Every net whose pins changed loses its wire and its guides, and only those
# nets are routed again.
set touched [eco_touched_nets $block]
set touched_names [dict create]
foreach net $touched {
  dict set touched_names [$net getName] 1
}
global_route -start_incremental
foreach net $touched {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}
global_route -end_incremental
foreach net $touched {
  if { [llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    utl::error FLW 941 "Net [$net getName] has no route guides after the incremental global route."
  }
}
set touched_trunks {}
foreach name $::clock_trunk_nets {
  if { [dict exists $touched_names $name] } {
    lappend touched_trunks $name
  }
}
puts "ECO: [llength $touched] nets routed again, [llength $touched_trunks] of them clock trunks."

# Untouched nets are marked special, so that the router keeps their wires as
# they are. It would otherwise move hundreds of neighbours. Nets with wire
# below Metal4 over a new cell stay free from the start, because held wire
# there shuts the router out of the new cells' pins.
set units [$block getDbUnitsPerMicron]
set bucket [expr { 20 * $units }]

# boxes_near BOXES,REACH gives a lookup of the boxes grown by REACH.
proc boxes_near { boxes reach } {
  global bucket
  set lookup [dict create]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set grown [list [expr { $x0 - $reach }] [expr { $y0 - $reach }] [expr { $x1 + $reach }] [expr { $y1 + $reach }]]
    for { set gx [expr { [lindex $grown 0] / $bucket }] } { $gx <= [lindex $grown 2] / $bucket } { incr gx } {
      for { set gy [expr { [lindex $grown 1] / $bucket }] } { $gy <= [lindex $grown 3] / $bucket } { incr gy } {
        dict lappend lookup $gx,$gy $grown
      }
    }
  }
  return $lookup
}

proc wire_meets { wire lookup top_level } {
  global bucket
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    set layer [$shape getTechLayer]
    if { $layer != "NULL" && [$layer getRoutingLevel] > $top_level } {
      continue
    }
    for { set gx [expr { [$shape xMin] / $bucket }] } { $gx <= [$shape xMax] / $bucket } { incr gx } {
      for { set gy [expr { [$shape yMin] / $bucket }] } { $gy <= [$shape yMax] / $bucket } { incr gy } {
        if { ![dict exists $lookup $gx,$gy] } {
          continue
        }
        foreach box [dict get $lookup $gx,$gy] {
          lassign $box x0 y0 x1 y1
          if { [$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1 } {
            return 1
          }
        }
      }
    }
  }
  return 0
}

set cell_boxes {}
foreach inst [eco_new_cells $block] {
  set box [$inst getBBox]
  lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set over_cells [boxes_near $cell_boxes [expr { 2 * $units }]]
set held {}
set free 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $touched_names [$net getName]] } {
    continue
  }
  if { [$net getNonDefaultRule] == "NULL" && [$net getWire] != "NULL" && [wire_meets [$net getWire] $over_cells 3] } {
    incr free
    continue
  }
  $net setSpecial
  lappend held $net
}
puts "ECO: [llength $held] nets held, $free untouched nets over new cells left free to make way."

# TRUNKS FIRST
# A changed trunk is routed alone on the trunk layers, clear of the supply
# shapes and of the tracks beside the reserved ones by the plain spacing, as
# in the released flow.
proc grown_boxes { block layers } {
  set boxes {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [[$box getTechLayer] getName] in $layers } {
          lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1]
        }
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if { [$layer getName] == "Metal5" && "Metal5" in $layers && [$box yMax] - [$box yMin] == [$layer getWidth] } {
      lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
    }
  }
  return $boxes
}

if { [llength $touched_trunks] > 0 } {
  set others {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getName] ni $touched_trunks } {
      $net setSpecial
      lappend others $net
    }
  }
  set clearances {}
  foreach item [grown_boxes $block $::clock_trunk_layers] {
    lassign $item layer x0 y0 x1 y1 both
    set grow [$layer getSpacing]
    if { $both } {
      lappend clearances [odb::dbObstruction_create $block $layer [expr { $x0 - $grow }] [expr { $y0 - $grow }] \
        [expr { $x1 + $grow }] [expr { $y1 + $grow }]]
    } else {
      lappend clearances [odb::dbObstruction_create $block $layer $x0 [expr { $y0 - $grow }] $x1 [expr { $y1 + $grow }]]
    }
  }
  detailed_route -bottom_routing_layer [lindex $::clock_trunk_layers 0] -droute_end_iter 64 -verbose 1
  foreach obstruction $clearances {
    odb::dbObstruction_destroy $obstruction
  }
  foreach net $others {
    $net clearSpecial
  }
}

# CHANGED NETS
# The trunks' wires are taken off their nets for this pass and stand as
# blockages: their own shapes on Metal2 and Metal3 and the cuts above Via1,
# and on the trunk layers their shapes grown by the plain spacing, so that the
# changed nets keep twice that. Blockages beside wires that stay in place
# count against those wires, and thousands of such counts made the router
# give up after a few rounds. Metal1, Via1 and the wire on the clock port's
# pin stay open, and the check below sees the trunks again.
set detached {}
set blockages {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set tech [$block getTech]
foreach name $::clock_trunk_nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  set boxes {}
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { ![$shape isVia] } {
      lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    } elseif { [$shape getTechVia] != "NULL" } {
      set x [expr { ([$shape xMin] + [$shape xMax]) / 2 }]
      set y [expr { ([$shape yMin] + [$shape yMax]) / 2 }]
      foreach box [[$shape getTechVia] getBoxes] {
        if { [$box getTechLayer] != "NULL" } {
          lappend boxes [list [$box getTechLayer] [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
            [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]
        }
      }
    }
  }
  set ports {}
  foreach bterm [$net getBTerms] {
    set port [$bterm getBBox]
    lappend ports [list [$port xMin] [$port yMin] [$port xMax] [$port yMax]]
  }
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    set layer_name [$layer getName]
    if { $layer_name in {Metal1 Via1} } {
      continue
    }
    set on_port 0
    foreach port $ports {
      lassign $port px0 py0 px1 py1
      if { $x1 >= $px0 && $x0 <= $px1 && $y1 >= $py0 && $y0 <= $py1 } {
        set on_port 1
      }
    }
    if { $on_port } {
      continue
    }
    set grow [expr { $layer_name in $::clock_trunk_layers ? [$layer getSpacing] : 0 }]
    lappend blockages [odb::dbObstruction_create $block $layer [expr { $x0 - $grow }] [expr { $y0 - $grow }] \
      [expr { $x1 + $grow }] [expr { $y1 + $grow }]]
  }
  $wire detach
  lappend detached [list $wire $net]
  if { ![$net isSpecial] } {
    $net setSpecial
    lappend held $net
  }
}
puts "ECO: [llength $detached] trunk wires stand as [llength $blockages] blockages."

set report $::env(REPORTS_DIR)/eco_route_drc.rpt
file delete $report
detailed_route {*}$::env(DETAILED_ROUTE_ARGS) -output_drc $report
set left [eco_violations $report]
puts "ECO: [llength $left] violations left with the untouched nets held."

# Where the route does not close, the held nets near what is left are freed,
# at a growing distance, and the router goes on from the wires it has. The
# trunks stay held throughout.
foreach reach_um {10 30} {
  if { [llength $left] == 0 } {
    break
  }
  set near [boxes_near $left [expr { $reach_um * $units }]]
  set still {}
  set freed 0
  foreach net $held {
    if { [$net getWire] != "NULL" && [$net getNonDefaultRule] == "NULL" && [wire_meets [$net getWire] $near 9] } {
      $net clearSpecial
      incr freed
    } else {
      lappend still $net
    }
  }
  set held $still
  file delete $report
  detailed_route {*}$::env(DETAILED_ROUTE_ARGS) -output_drc $report
  set left [eco_violations $report]
  puts "ECO: [llength $left] violations left with $freed more nets free within $reach_um um of them."
}

foreach obstruction $blockages {
  odb::dbObstruction_destroy $obstruction
}
foreach item $detached {
  lassign $item wire net
  $wire attach $net
}
foreach net $held {
  $net clearSpecial
}

source [file join [file dirname [info script]] route_check.tcl]

write_db $::env(ECO_OUT)

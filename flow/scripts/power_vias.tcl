source $::env(PLAN_DIR)/plan.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set metal4 [$tech findLayer Metal4]
set metal5 [$tech findLayer Metal5]
set top_metal1 [$tech findLayer TopMetal1]
set via4_cut [$tech findLayer Via4]
set top_via1 [$tech findVia TopVia1EWNS]
set units [$block getDbUnitsPerMicron]
set pitch [expr { 4 * [$metal5 getPitchY] }]
set pad_half [expr { round(0.31 * $units) }]
set cut_pitch [expr { round(0.48 * $units) }]

proc via_layer { box } {
  set via [$box getBlockVia]
  if { $via == "NULL" } {
    set via [$box getTechVia]
  }
  return [$via getBottomLayer]
}

# LONG STACKS
# The grid generator joins each Metal4 strap to the TopMetal1 stripe above it
# along its whole length, with Metal5 over the reserved tracks. Those stacks go,
# and so does a short one within spacing of a reserved track, as on a strap
# that runs only 2 um between an SRAM and the core's edge. The stacks placed
# below serve both.
set reserved_room [expr { [$metal5 getWidth] / 2 + [$metal5 getSpacing] }]
proc near_reserved { box layer pitch room } {
  foreach shape [$box getViaBoxes] {
    if { [$shape getTechLayer] != $layer } {
      continue
    }
    set k [expr { round(([$shape yMin] + [$shape yMax]) / 2.0 / $pitch) }]
    for { set track [expr { max(1, $k - 2) }] } { $track <= $k + 2 } { incr track } {
      set y [expr { $track * $pitch }]
      if { [$shape yMin] < $y + $room && [$shape yMax] > $y - $room } {
        return 1
      }
    }
  }
  return 0
}

set removed 0
set stubs 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    set short {}
    foreach box [$swire getWires] {
      if { ![$box isVia] || [via_layer $box] ni [list $metal4 $metal5] } {
        continue
      }
      if { [$box yMax] - [$box yMin] > 5 * $units } {
        odb::dbSBox_destroy $box
        incr removed
      } elseif { [near_reserved $box $metal5 $pitch $reserved_room] } {
        lappend short [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbSBox_destroy $box
        incr removed
      }
    }
    # A strap piece that short reaches no row, and goes with its stack.
    foreach box [$swire getWires] {
      if { [$box isVia] || [$box getTechLayer] != $metal4 || [$box yMax] - [$box yMin] > 5 * $units } {
        continue
      }
      foreach stack $short {
        lassign $stack x0 y0 x1 y1
        if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
          odb::dbSBox_destroy $box
          incr stubs
          break
        }
      }
    }
  }
}
puts "Removed $removed long Metal4 to TopMetal1 stacks, and $stubs Metal4 stubs with a short stack by a reserved track."

# Metal4 and Metal5 wider than 1.4 um need two cuts or more in one via, so
# each row of Via4 cuts is a single via of the block.
proc cut_row { block cuts } {
  set name power_via4_$cuts
  set via [$block findVia $name]
  if { $via != "NULL" } {
    return $via
  }
  set tech [[ord::get_db] getTech]
  set units [$block getDbUnitsPerMicron]
  set pitch [expr { round(0.48 * $units) }]
  set half_cut [expr { round(0.095 * $units) }]
  set half_row [expr { ($cuts - 1) * $pitch / 2 }]
  set via [odb::dbVia_create $block $name]
  for { set c 0 } { $c < $cuts } { incr c } {
    set x [expr { $c * $pitch - $half_row }]
    odb::dbBox_create $via [$tech findLayer Via4] [expr { $x - $half_cut }] -$half_cut \
      [expr { $x + $half_cut }] $half_cut
  }
  set enclosure [expr { $half_row + $half_cut + round(0.05 * $units) }]
  foreach layer {Metal4 Metal5} {
    odb::dbBox_create $via [$tech findLayer $layer] -$enclosure -[expr { $half_cut + round(0.05 * $units) }] \
      $enclosure [expr { $half_cut + round(0.05 * $units) }]
  }
  return $via
}

proc straps { net layer } {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] == $layer } {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# STACKS BETWEEN RESERVED TRACKS
# A TopVia1 needs a 0.62 um Metal5 pad, which fits only midway between two
# reserved tracks. One stack is placed every 3.36 um along each strap, or as
# the plan sets.
# Each pad takes the three free Metal5 tracks beside it over the strap's
# width, so every 3.36 um halves the horizontal Metal5 capacity at each
# stripe. At the 12-table top that left the SRAM channels and the band one
# track short of capacity at the stripes before the hold columns.
set stack_step 2
if { [info exists ::plan_supply_stack_step] } {
  set stack_step $::plan_supply_stack_step
}
set stacks 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set swire [odb::dbSWire_create $net ROUTED]
  set stripes [straps $net $top_metal1]
  foreach strap [straps $net $metal4] {
    lassign $strap x0 y0 x1 y1
    foreach stripe $stripes {
      lassign $stripe sx0 sy0 sx1 sy1
      if { $sx0 > $x0 || $sx1 < $x1 } {
        continue
      }
      set low [expr { max($y0, $sy0) }]
      set high [expr { min($y1, $sy1) }]
      set center_x [expr { ($x0 + $x1) / 2 }]
      set cuts [expr { ($x1 - $x0 - 2 * round(0.2 * $units)) / $cut_pitch / 2 }]
      for { set k [expr { $low / $pitch }] } { $k * $pitch < $high } { incr k $stack_step } {
        set y [expr { $k * $pitch + $pitch / 2 }]
        if { $y - $pad_half < $low || $y + $pad_half > $high } {
          continue
        }
        odb::dbSBox_create $swire $metal5 $x0 [expr { $y - $pad_half }] $x1 [expr { $y + $pad_half }] STRIPE
        odb::dbSBox_create $swire [cut_row $block [expr { 2 * $cuts + 1 }]] $center_x $y STRIPE
        odb::dbSBox_create $swire $top_via1 $center_x $y STRIPE
        incr stacks
      }
    }
  }
}
puts "Placed $stacks Via4 and TopVia1 stacks between reserved Metal5 tracks."

# SRAM STRAPS
# Metal5 straps cross the SRAMs' upright Metal4 supply pins. Each strap is 1.0 um
# wide and fills the room between two reserved tracks, VDD and VSS alternating,
# so the straps repeat every 3.36 um. Via4 joins them to the pins of their net
# and TopVia1 to the TopMetal1 stripes above.
set sram_nets {VDD! VDD VDDARRAY! VDD VSS! VSS}
set strap_half [expr { round(0.5 * $units) }]
set sram_straps 0
set sram_swires [dict create \
  VDD [odb::dbSWire_create [$block findNet VDD] ROUTED] \
  VSS [odb::dbSWire_create [$block findNet VSS] ROUTED]]
foreach inst [$block getInsts] {
  if { ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    continue
  }
  set bbox [$inst getBBox]
  set pins {}
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if { ![dict exists $sram_nets $pin_name] } {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if { $layer == $metal4 } {
        lappend pins [dict get $sram_nets $pin_name] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
      }
    }
  }
  for { set k [expr { [$bbox yMin] / $pitch }] } { $k * $pitch < [$bbox yMax] } { incr k } {
    set y [expr { $k * $pitch + $pitch / 2 }]
    if { $y - $strap_half < [$bbox yMin] + $units || $y + $strap_half > [$bbox yMax] - $units } {
      continue
    }
    set name [expr { $k % 2 ? "VSS" : "VDD" }]
    set net [$block findNet $name]
    set swire [dict get $sram_swires $name]
    odb::dbSBox_create $swire $metal5 [$bbox xMin] [expr { $y - $strap_half }] \
      [$bbox xMax] [expr { $y + $strap_half }] STRIPE
    incr sram_straps
    foreach { pin_net x0 y0 x1 y1 } $pins {
      if { $pin_net == $name && $y0 <= $y - $strap_half && $y1 >= $y + $strap_half } {
        set cuts [expr { ($x1 - $x0) / $cut_pitch }]
        if { $cuts > 0 } {
          odb::dbSBox_create $swire [cut_row $block $cuts] [expr { ($x0 + $x1) / 2 }] $y STRIPE
        }
      }
    }
    foreach stripe [straps $net $top_metal1] {
      lassign $stripe sx0 sy0 sx1 sy1
      if { $sx0 >= [$bbox xMin] && $sx1 <= [$bbox xMax] && $sy0 <= $y && $sy1 >= $y } {
        odb::dbSBox_create $swire $top_via1 [expr { ($sx0 + $sx1) / 2 }] $y STRIPE
      }
    }
  }
}
if { $sram_straps > 0 } {
  puts "Drew $sram_straps Metal5 straps over the SRAMs."
}

# RESERVED METAL5 TRACKS
# Every fourth Metal5 track is kept for the SoC's own routing. The blockage is
# the width of a minimum wire, so the router keeps its spacing from it and the
# three tracks between stay usable. The tracks are blocked only now, because
# the grid generator drops a stack that meets a blockage, and the stripe above
# it with the stack.
set die [$block getDieArea]
set half_width [expr { [$metal5 getWidth] / 2 }]
set reserved 0
for { set y $pitch } { $y < [$die yMax] } { set y [expr { $y + $pitch }] } {
  odb::dbObstruction_create $block $metal5 [$die xMin] [expr { $y - $half_width }] \
    [$die xMax] [expr { $y + $half_width }]
  incr reserved
}
puts "Reserved $reserved Metal5 tracks at a pitch of [expr { $pitch / double($units) }] um."

# KEEP-OUT
# Supply shapes on Metal1 to Metal5 are cut back to its edge, and vias inside go.
if { [llength $::plan_keepout] == 4 } {
  lassign [lmap value $::plan_keepout { expr { round($value * $units) } }] kx0 ky0 kx1 ky1
  set removed 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        set layer [expr { [$box isVia] ? [via_layer $box] : [$box getTechLayer] }]
        if { [$layer getRoutingLevel] == 0 || [$layer getRoutingLevel] > 5 } {
          continue
        }
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if { $x1 <= $kx0 || $x0 >= $kx1 || $y1 <= $ky0 || $y0 >= $ky1 } {
          continue
        }
        if { ![$box isVia] } {
          set type [$box getWireShapeType]
          foreach piece [list \
            [list $x0 $y0 [expr { min($x1, $kx0) }] $y1] \
            [list [expr { max($x0, $kx1) }] $y0 $x1 $y1] \
            [list [expr { max($x0, $kx0) }] $y0 [expr { min($x1, $kx1) }] [expr { min($y1, $ky0) }]] \
            [list [expr { max($x0, $kx0) }] [expr { max($y0, $ky1) }] [expr { min($x1, $kx1) }] $y1]] {
            lassign $piece px0 py0 px1 py1
            if { $px1 > $px0 && $py1 > $py0 } {
              odb::dbSBox_create $swire $layer $px0 $py0 $px1 $py1 $type
            }
          }
        }
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  puts "Cut $removed supply shapes back to the keep-out."
}

# GRID CHECK
check_power_grid -net VDD
check_power_grid -net VSS

# TREE CELLS CLEAR OF SUPPLY STRAPS
# A pin under a supply strap on the lower trunk layer cannot take its via
# stack straight up to that layer, so the router stepped out from under the
# strap on the layer below, further from the pin than pin access reaches.
# Every cell on a trunk net that lies under such a strap, grown by the room
# for a via pad and its spacing, moves sideways to the nearer free side. The
# cells are locked while the stage legalizes the rest around them, and the
# move is repeated for any that legalization put back. It runs after the tree
# and again after the repairs of global routing.
proc free_side { inst x box macros straps } {
  set x1 [expr { $x + [$box xMax] - [$box xMin] }]
  foreach strap $straps {
    lassign $strap sx0 sy0 sx1 sy1
    if { $x < $sx1 && $x1 > $sx0 && [$box yMax] > $sy0 && [$box yMin] < $sy1 } {
      return 0
    }
  }
  foreach macro $macros {
    lassign $macro mx0 my0 mx1 my1
    if { $x < $mx1 && $x1 > $mx0 && [$box yMax] > $my0 && [$box yMin] < $my1 } {
      return 0
    }
  }
  set group [$inst getGroup]
  if { $group != "NULL" && [$group getRegion] != "NULL" } {
    foreach region_box [[$group getRegion] getBoundaries] {
      if { $x >= [$region_box xMin] && $x1 <= [$region_box xMax] } {
        return 1
      }
    }
    return 0
  }
  return 1
}

proc clear_supply_straps { taken_name hold } {
  upvar $taken_name taken
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule clock_trunk]
  set units [$block getDbUnitsPerMicron]
  set strap_layer [[$block getTech] findLayer [lindex $::env(CLOCK_TRUNK_LAYERS) 0]]
  set strap_room [expr { round(0.5 * $units) }]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set core [$block getCoreArea]
  set straps {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [$box getTechLayer] == $strap_layer
             && [$box yMax] - [$box yMin] > 10 * ([$box xMax] - [$box xMin]) } {
          lappend straps [list [expr { [$box xMin] - $strap_room }] [$box yMin] \
            [expr { [$box xMax] + $strap_room }] [$box yMax]]
        }
      }
    }
  }
  # Macros with their halo, which a moved cell must stay out of
  set halo [expr { round(2.5 * $units) }]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend macros [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
        [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
    }
  }
  set moved {}
  foreach net [$block getNets] {
    if { [$net getNonDefaultRule] != $rule } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [[$inst getMaster] getType] != "CORE" || [$inst getPlacementStatus] == "LOCKED" } {
        continue
      }
      set box [$inst getBBox]
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        if { [$box xMax] <= $sx0 || [$box xMin] >= $sx1 || [$box yMax] <= $sy0 || [$box yMin] >= $sy1 } {
          continue
        }
        set width [expr { [$box xMax] - [$box xMin] }]
        set west [expr { $sx0 - $width }]
        set east $sx1
        set step -$site
        set x $west
        if { $east - [$box xMin] < [$box xMin] - $west } {
          set step $site
          set x $east
        }
        # The nearer side is taken unless it lies under another strap, in a
        # macro or outside the cell's region, since a held cell stays locked.
        if { $hold && ![free_side $inst $x $box $macros $straps] } {
          set step [expr { -$step }]
          set x [expr { $x == $west ? $east : $west }]
          if { ![free_side $inst $x $box $macros $straps] } {
            puts "Clock trunks: [$inst getName] has no free side of the strap at [expr { $sx0 / double($units) }]."
            break
          }
        }
        set x [expr { [$core xMin] + (($x - [$core xMin]) / $site) * $site }]
        if { $x < $sx1 && $x + $width > $sx0 } {
          set x [expr { $x + $site }]
        }
        # Two moved cells of one row must not overlap, since both are locked.
        set row [$box yMin]
        while { [dict exists $taken $row] } {
          set clear 1
          foreach span [dict get $taken $row] {
            if { $x < [lindex $span 1] && $x + $width > [lindex $span 0] } {
              set clear 0
            }
          }
          if { $clear } {
            break
          }
          set x [expr { $x + $step }]
        }
        dict lappend taken $row [list $x [expr { $x + $width }]]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus LOCKED
        lappend moved $inst
        break
      }
    }
  }
  return $moved
}

# Legalization can push another tree cell of a dense area under a strap, so a
# few rounds may be needed. The released layouts unlock each round's cells
# after it. With STRAP_HOLD_MOVED set, the cells moved in every round stay
# locked until the last one, and none is moved into a macro or out of its
# region, because at the 12-table top cells unlocked after their round went
# back under a strap in the next, and tree buffers packed in one row of the
# band above u_part3 pushed one another under a strap one at a time for nine
# rounds.
proc legalize_clear_of_straps { } {
  set hold [expr { [info exists ::env(STRAP_HOLD_MOVED)] && $::env(STRAP_HOLD_MOVED) }]
  set held {}
  set taken [dict create]
  for { set round 1 } { $round <= 20 } { incr round } {
    if { !$hold } {
      set taken [dict create]
    }
    set moved [clear_supply_straps taken $hold]
    lappend held {*}$moved
    detailed_placement
    if { !$hold } {
      foreach inst $moved {
        $inst setPlacementStatus PLACED
      }
    }
    puts "Clock trunks: round $round moved [llength $moved] cells clear of supply straps."
    if { $round > 2 } {
      foreach inst $moved {
        puts "  [$inst getName] [[$inst getMaster] getName] at [lmap v [$inst getLocation] { expr { $v / 1000.0 } }]"
      }
    }
    if { [llength $moved] == 0 } {
      foreach inst $held {
        $inst setPlacementStatus PLACED
      }
      return
    }
  }
  utl::error FLW 913 "Tree cells still lie under supply straps after twenty rounds."
}

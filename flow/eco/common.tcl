# Cells that the ECO adds carry the property eco, and nets whose pins it
# changes the property eco_touched, so that every later step finds them in
# the database alone.
proc eco_mark_cell { inst step } {
  odb::dbStringProperty_create $inst eco $step
}

proc eco_is_new { inst } {
  return [expr { [odb::dbProperty_find $inst eco] != "NULL" }]
}

proc eco_touch { net } {
  if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
    return
  }
  if { [odb::dbProperty_find $net eco_touched] == "NULL" } {
    odb::dbBoolProperty_create $net eco_touched 1
  }
}

proc eco_new_cells { block } {
  set cells {}
  foreach inst [$block getInsts] {
    if { [eco_is_new $inst] } {
      lappend cells $inst
    }
  }
  return $cells
}

proc eco_touched_nets { block } {
  set nets {}
  foreach net [$block getNets] {
    if { [odb::dbProperty_find $net eco_touched] != "NULL" } {
      lappend nets $net
    }
  }
  return $nets
}

proc eco_load_count { net } {
  set loads 0
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" } {
      incr loads
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  return $loads
}

proc eco_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Manhattan distance from a point to the nearest pin of a net.
proc eco_net_distance { net x y } {
  set best 1e18
  foreach iterm [$net getITerms] {
    lassign [eco_center [$iterm getInst]] px py
    set best [expr { min($best, abs($px - $x) + abs($py - $y)) }]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set best [expr { min($best, abs([$box xMin] - $x) + abs([$box yMin] - $y)) }]
  }
  return $best
}

proc eco_tree_cell { master_name } {
  return [regexp {^sg13g2_(buf|inv|dlygate|s?lgcp)} $master_name]
}

# A leaf clock net drives only registers, macros and partitions. A new flop
# joins only a net without a macro on it, because each SRAM clock pin has a
# small buffer of its own, sized for that one load.
proc eco_leaf_net { net } {
  if { [$net getNonDefaultRule] != "NULL" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [eco_tree_cell [[[$iterm getInst] getMaster] getName]] } {
      return 0
    }
  }
  return 1
}

proc eco_flop_leaf_net { net } {
  if { ![eco_leaf_net $net] } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] == "BLOCK" } {
      return 0
    }
  }
  return 1
}

# The nearest net of a list that can take another load, and for a clock pin
# only a leaf net.
proc eco_pick_net { nets x y clock max_fanout } {
  set best "NULL"
  set best_distance 1e18
  foreach net $nets {
    if { [eco_load_count $net] >= $max_fanout } {
      continue
    }
    if { $clock && ![eco_flop_leaf_net $net] } {
      continue
    }
    if { !$clock && [$net getNonDefaultRule] != "NULL" } {
      continue
    }
    set distance [eco_net_distance $net $x $y]
    if { $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Nets that buffers, delay cells and pairs of inverters copy from a net, the
# net included.
proc eco_buffered_nets { net } {
  set nets [list $net]
  set queue [list [list $net 0]]
  while { [llength $queue] > 0 } {
    lassign [lindex $queue 0] current inverted
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if { ![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|dlygate|inv)} $master] } {
        continue
      }
      set flip [expr { [string match sg13g2_inv* $master] ? !$inverted : $inverted }]
      foreach out [[$iterm getInst] getITerms] {
        if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
          if { !$flip } {
            lappend nets [$out getNet]
          }
          lappend queue [list [$out getNet] $flip]
        }
      }
    }
  }
  return $nets
}

proc eco_slack { min_max } {
  return [sta::format_time [sta::worst_slack_cmd $min_max] 3]
}

# New cells stay out from under the clock trunks' wire on the layers below
# the trunk layers, which the router holds in place and which would shut the
# router out of a new cell's pins. Each such shape is a placement blockage
# while new cells are legalized.
proc eco_trunk_keepouts { block } {
  set rule [$block findNonDefaultRule clock_trunk]
  set keepouts {}
  if { $rule == "NULL" } {
    return $keepouts
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if { [$net getNonDefaultRule] != $rule || [$net getWire] == "NULL" } {
      continue
    }
    $shapes begin [$net getWire]
    while { [$shapes next $shape] } {
      set layer [$shape getTechLayer]
      if { [$shape isVia] || $layer == "NULL" || [$layer getName] ni {Metal2 Metal3} } {
        continue
      }
      lappend keepouts [odb::dbBlockage_create $block [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $keepouts
}

proc eco_remove_keepouts { keepouts } {
  foreach blockage $keepouts {
    odb::dbBlockage_destroy $blockage
  }
}

# Boxes of the violations in a report of the router, in database units.
proc eco_violations { report } {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  if { ![file exists $report] } {
    return $boxes
  }
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1] } {
      lappend boxes [lmap value [list $x0 $y0 $x1 $y1] { expr { round($value * $units) } }]
    }
  }
  close $file
  return $boxes
}

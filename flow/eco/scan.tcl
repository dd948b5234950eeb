source [file join [file dirname [info script]] common.tcl]
read_db $::env(ECO_START)
set block [ord::get_db_block]
set max_length 1000

# Scan inputs of flops and partitions, and scan output ports, that a net
# reaches through buffers, delay cells and inverters.
proc next_in_chain { net } {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while { [llength $queue] > 0 } {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [dict exists $seen [$current getName]] } {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" && [string match "scan_out*" [$bterm getName]] } {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [[$iterm getMTerm] getName] == "SCD" } {
        lappend found [list flop $iterm]
      } elseif { [[$inst getMaster] getType] == "BLOCK" && [string match "scan_in*" [[$iterm getMTerm] getName]] } {
        lappend found [list block $iterm]
      } elseif { [regexp {^sg13g2_(buf|dlygate|inv)} $master] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

# CHAINS OF THE TOP
# A chain is traced from its scan_in port, flop by flop. Chains that enter a
# partition are the partition's own and take no new flop.
set chains [dict create]
foreach bterm [$block getBTerms] {
  if { ![string match "scan_in*" [$bterm getName]] } {
    continue
  }
  set links {}
  set net [$bterm getNet]
  set previous "NULL"
  set own 1
  while { 1 } {
    set next [next_in_chain $net]
    if { [llength $next] != 1 } {
      utl::error FLW 930 "Chain from [$bterm getName] forks or ends at [$net getName]:\
        [lmap item $next { lindex $item 0 }]."
    }
    lassign [lindex $next 0] kind item
    if { $kind == "block" } {
      set own 0
      break
    }
    if { $kind == "port" } {
      break
    }
    if { $previous != "NULL" } {
      lappend links [list $previous $item]
    }
    set previous [$item getInst]
    set net [[$previous findITerm Q] getNet]
  }
  if { $own } {
    dict set chains [$bterm getName] $links
    puts "ECO: chain [$bterm getName] holds [expr { [llength $links] + 1 }] flops."
  }
}
if { [dict size $chains] == 0 } {
  utl::error FLW 931 "The top has no scan chain of its own."
}

# NEW FLOPS
# Each new flop goes between the two neighbours of a chain that it lengthens
# least, in a chain that stays within the limit. The chain keeps its ports.
set units [$block getDbUnitsPerMicron]
proc distance { a b } {
  lassign [eco_center $a] ax ay
  lassign [eco_center $b] bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

set stitched 0
foreach inst [eco_new_cells $block] {
  set scan_in [$inst findITerm SCD]
  if { $scan_in == "NULL" || [$scan_in getNet] != "NULL" } {
    continue
  }
  set best ""
  set best_cost 1e18
  dict for {port links} $chains {
    if { [llength $links] + 2 > $max_length } {
      continue
    }
    set index 0
    foreach link $links {
      lassign $link from sink
      set to [$sink getInst]
      set cost [expr { [distance $from $inst] + [distance $inst $to] - [distance $from $to] }]
      if { $cost < $best_cost } {
        set best [list $port $index]
        set best_cost $cost
      }
      incr index
    }
  }
  if { $best == "" } {
    utl::error FLW 932 "No chain of the top has room for [$inst getName]."
  }
  lassign $best port index
  set links [dict get $chains $port]
  lassign [lindex $links $index] from sink
  set net [$sink getNet]
  set output [[$inst findITerm Q] getNet]
  $sink disconnect
  $sink connect $output
  $scan_in connect $net
  eco_touch $net
  eco_touch $output
  dict set chains $port [lreplace $links $index $index [list $from $scan_in] [list $inst $sink]]
  puts [format "ECO: %s joins chain %s after %s, %.1f um more scan wire." [$inst getName] $port \
    [$from getName] [expr { $best_cost / double($units) }]]
  incr stitched
}

set report [open $::env(RESULTS_DIR)/eco_scan_chains.rpt w]
dict for {port links} $chains {
  puts $report "$port [expr { [llength $links] + 1 }]"
}
close $report
puts "ECO: $stitched new flops stitched into the top's [dict size $chains] chains."

write_db $::env(ECO_OUT)

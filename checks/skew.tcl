set insertion_limit 5.1
set part_skew_limit 0.6
set block_skew_limit 0.8

# PRODUCT COUNTS
# Every partition and every table SRAM must show, so their counts come from
# the product's package.
if { ![info exists ::env(PACKAGE)] || ![file isfile $::env(PACKAGE)] } {
  puts "FAIL missing input: the package (PACKAGE)"
  exit 1
}
set package [dict create]
set stream [open $::env(PACKAGE)]
foreach {-> name value} [regexp -all -inline {localparam int (\w+) = (\d+);} [read $stream]] {
  dict set package $name $value
}
close $stream
if { ![dict exists $package PARTS] || ![dict exists $package CHANNELS_PER_PART] } {
  puts "FAIL cannot read PARTS and CHANNELS_PER_PART from $::env(PACKAGE)"
  exit 1
}
set parts [dict get $package PARTS]
set tables [expr { $parts * [dict get $package CHANNELS_PER_PART] }]

source [file join [file dirname [info script]] link_flat.tcl]

# CLOCK ARRIVALS
# The late rising arrival at every register's clock pin, from the clk port,
# with the derate of the constraints.
set arrivals [dict create]
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
    incr unclocked
    if { $unclocked <= 5 } {
      puts "FAIL $name has no clock arrival"
    }
    continue
  }
  # The table SRAMs' clock pins are shown apart and also counted in the
  # block's spread.
  set group top
  if { [string match RM_* [get_property [get_cells -of_objects $pin] ref_name]] } {
    set group sram
  } elseif { [regexp {^(u_part\d+)/} $name -> part] } {
    set group $part
  }
  dict lappend arrivals $group [list $arrival $name]
}

# LIMITS
set failed $unclocked
set everything {}
foreach group [lsort [dict keys $arrivals]] {
  set sorted [lsort -real -index 0 [dict get $arrivals $group]]
  set everything [concat $everything $sorted]
  lassign [lindex $sorted 0] low low_pin
  lassign [lindex $sorted end] high high_pin
  set skew [expr { $high - $low }]
  set verdict PASS
  if { $high > $insertion_limit || ($group ni {top sram} && $skew > $part_skew_limit) } {
    set verdict FAIL
    incr failed
  }
  puts [format "%s %s: %d clock pins, insertion %.3f to %.3f ns, skew %.3f ns, latest %s" \
    $verdict $group [llength $sorted] $low $high $skew $high_pin]
}
if { [llength $everything] == 0 } {
  puts "FAIL no register clock pin found"
  incr failed
} else {
  set sorted [lsort -real -index 0 $everything]
  set skew [expr { [lindex $sorted end 0] - [lindex $sorted 0 0] }]
  set verdict [expr { $skew > $block_skew_limit ? "FAIL" : "PASS" }]
  if { $verdict eq "FAIL" } {
    incr failed
  }
  puts [format "%s block: %d clock pins with the SRAMs, skew %.3f ns, earliest %s, latest %s" $verdict \
    [llength $sorted] $skew [lindex $sorted 0 1] [lindex $sorted end 1]]
}
set sram_pins [expr { [dict exists $arrivals sram] ? [llength [dict get $arrivals sram]] : 0 }]
if { $sram_pins != $tables } {
  puts "FAIL sram: $sram_pins clock pins for the $tables tables of the package"
  incr failed
}
set part_groups [llength [lsearch -all -glob [dict keys $arrivals] u_part*]]
if { $part_groups != $parts } {
  puts "FAIL partitions: clock pins in $part_groups partitions for the $parts of the package"
  incr failed
}
if { !$parasitics } {
  puts "FAIL timed with ideal wires, without parasitics"
  incr failed
}
puts "SKEW [expr { $failed ? "FAIL" : "PASS" }]"

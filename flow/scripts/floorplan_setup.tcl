source $::env(PLAN_DIR)/plan.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

# PINS
source $::env(PLAN_DIR)/pins.tcl
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 0.96

# KEEP-OUT
if { [llength $::plan_keepout] == 4 } {
  lassign [lmap value $::plan_keepout { expr {round($value * 1000)} }] x0 y0 x1 y1
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $name] $x0 $y0 $x1 $y1
  }
  puts "Keep-out [lmap v $::plan_keepout { format %.1f $v }] blocked for cells and Metal1 to Metal5."
}

# REGISTER BANKS
# Registers that must sit at one place are held there by inclusive regions,
# which other cells may also use.
proc hold_cells { block name box patterns } {
  lassign [lmap value $box { expr { round($value * 1000) } }] x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if { [string match $pattern $inst_name] } {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if { $members == 0 } {
    utl::error FLW 907 "No cell matches $patterns."
  }
  puts "$name: $members cells held at [lmap v $box { format %.1f $v }]."
}

# R1 sits at the west end of the band, beside the sample ports, and each
# partition's R2 bank right above that partition's sample pins. The long hop
# from R1 is then the same register stage for all four partitions.
if { [llength $::plan_r1_bank] == 4 } {
  hold_cells $block r1_bank $::plan_r1_bank [list "u_samp.r1_*"]
}
set index 0
foreach bank $::plan_r2_banks {
  hold_cells $block r2_bank_$index $bank [list "u_samp.gen_r2\\\[$index\\\].*"]
  incr index
}

# Each table's capture register and its clock gate sit along its SRAM's pin
# edge, since the read leaves only about 0.5 ns of the period for the wire.
# With a hold column for each SRAM channel, the registers that drive an
# SRAM's pins sit in its strip too. Placed freely, those of channel B's tables
# went to channel A's exit, which then overflowed with their wires.
set index 0
foreach bank $::plan_capture_banks {
  set table "u_backend.u_tables.g_table\\\[$index\\\].u_table"
  set patterns [list $table.capture* $table.u_capture_cg.*]
  if { [info exists ::plan_sram_inputs_at_pins] } {
    lappend patterns $table.addr_q* $table.men_q* $table.wen_q* $table.ren_q*
  }
  hold_cells $block capture_$index $bank $patterns
  incr index
}

if { [llength $::plan_hold_bank] == 4 } {
  set tables "u_backend.u_tables.g_table*.u_table"
  hold_cells $block hold_bank $::plan_hold_bank [list $tables.word_* $tables.u_hold_*]
}

# With a hold column for each SRAM channel, each holds the registers of the
# tables that face its channel.
if { [info exists ::plan_hold_columns] } {
  set index 0
  foreach column $::plan_hold_columns {
    lassign $column box tables
    set patterns {}
    foreach table $tables {
      set name "u_backend.u_tables.g_table\\\[$table\\\].u_table"
      lappend patterns $name.word_* $name.u_hold_*
    }
    hold_cells $block hold_column_$index $box $patterns
    incr index
  }
}

# Each table SRAM is clocked from the net that feeds its capture register's
# clock gate, so its clock edge comes ahead of the capture registers. The read
# gains that time, and so does hold into the SRAM's inputs, whose hold time is
# long. Straight off that net the SRAMs came 0.90 ns before the latest
# register of the block at the slow corner, against a skew limit of 0.8 ns, so
# each clock pin gets two buffers of its own beside it (0.12 ns each).
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if { [string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    lappend srams $inst
  }
}
set moved 0
foreach inst $srams {
  set table [string range [$inst getName] 0 [expr { [string last .u_sram [$inst getName]] - 1 }]]
  set gate [$block findInst $table.u_capture_cg.u_cell]
  if { $gate == "NULL" } {
    utl::error FLW 910 "No capture clock gate beside [$inst getName]."
  }
  set tap [[$gate findITerm CLK] getNet]
  set clock_pin [$inst findITerm A_CLK]
  set old [$clock_pin getNet]
  if { $old == $tap } {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $tap
  incr moved

  # A leaf buffer left with no load goes.
  if { [llength [$old getITerms]] == 1 } {
    set driver [[lindex [$old getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
  }
}
puts "Moved $moved SRAM clock pins ahead of their capture registers."

# SRAM CLOCK BUFFERS
set sram_clock_buffer sg13g2_buf_1
set units [$block getDbUnitsPerMicron]
set buffered 0
foreach inst $srams {
  set clock_pin [$inst findITerm A_CLK]
  if { ![regexp {g_table\\?\[(\d+)\\?\]} [$inst getName] -> index] } {
    utl::error FLW 912 "No table number in [$inst getName]."
  }

  # Beside the pin, just outside the macro's edge
  set pin_box [$clock_pin getBBox]
  set macro_box [$inst getBBox]
  set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units }]
  set y_pin [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  if { $y_pin - [$macro_box yMin] < [$macro_box yMax] - $y_pin } {
    set y [expr { [$macro_box yMin] / double($units) - 3.0 }]
  } else {
    set y [expr { [$macro_box yMax] / double($units) + 3.0 }]
  }
  set pin [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/A_CLK]
  foreach stage {0 1} {
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins $pin -location [list $x $y] \
      -buffer_name sram_clock_buffer_${index}_$stage -net_name sram_clock_${index}_$stage
    incr buffered
  }
}
puts "Put $buffered $sram_clock_buffer cells ahead of the SRAM clock pins."


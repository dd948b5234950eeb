# Takes the delay of the SRAM clock buffers away, as in a layout that clocks
# the SRAMs straight off their capture gates' nets.
set buffers [get_cells -quiet sram_clock_buffer_*]
if { [llength $buffers] == 0 } {
  puts "FAIL the bad input finds no SRAM clock buffer"
  exit 1
}
set_timing_derate -late -cell_delay 0.0 $buffers
puts "INFO fault: [llength $buffers] SRAM clock buffers without delay"

source [file join [file dirname [info script]] padding.tcl]
if { [info exists ::env(CLOCK_TAPS_TCL)] } {
  source $::env(CLOCK_TAPS_TCL)
}
source [file join [file dirname [info script]] clock_trunks.tcl]

# TIMING WITH THE TREE
# The port budgets count from the mean clock arrival at the registers, which
# the constraints find only once the tree is built, so they are read again
# before the repair.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper

# SHIFT MODE HOLD
# The layout's constraints hold scan_mode low, so the reset bypass paths of
# shift mode get no hold repair there. They are repaired in shift mode, with
# their own margin. Reading constraints only adds to those in place, so the
# shift mode's case analysis and port delays are taken off before the
# layout's constraints are read back for the stages that follow.
if { [info exists ::env(SHIFT_SDC)] } {
  # The layout's constraints take the reset ports off hold and bound them by
  # a delay limit, as functional mode does, and reading the shift constraints
  # would leave both in place. Against the shift mode's input delay that
  # limit reads as a setup miss, which stops hold repair on those paths. Shift
  # mode times the reset ports as clocked inputs, so both exceptions go first.
  if { [info exists ::env(SHIFT_HOLD_PORTS)] } {
    foreach port $::env(SHIFT_HOLD_PORTS) {
      unset_path_exceptions -from [get_ports $port]
    }
  }
  read_sdc $::env(SHIFT_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -verbose

  # The reset ports have no hold check in functional mode, so the setup
  # repairs of later stages took out the buffers just put on their paths, and
  # flat timing of the 8-carrier top then read their hold in shift mode at
  # -0.12 ns. The buffers from each port to the first cell that is not a
  # buffer are kept.
  if { [info exists ::env(SHIFT_HOLD_PORTS)] } {
    set kept 0
    set nets {}
    foreach port $::env(SHIFT_HOLD_PORTS) {
      lappend nets [[ord::get_db_block] findNet $port]
    }
    while { [llength $nets] > 0 } {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] } {
          continue
        }
        $inst setDoNotTouch 1
        incr kept
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] } {
            lappend nets [$output getNet]
          }
        }
      }
    }
    puts "Kept $kept buffers on the paths of $::env(SHIFT_HOLD_PORTS)."
  }
  unset_case_analysis [get_ports {scan_mode scan_en}]
  unset_input_delay -clock clk [all_inputs -no_clocks]
  unset_output_delay -clock clk [all_outputs]
  read_sdc $::env(LAYOUT_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
# Tree cells leave the supply straps before the stage's legalization.
source [file join [file dirname [info script]] strap_clearance.tcl]
legalize_clear_of_straps
check_placement -verbose
report_worst_slack -max
report_worst_slack -min

# The layout's shift-mode hold repair reads this file.
source [file join [file dirname [info script]] atr_top_shift.sdc]

# INPUT HOLD MARGIN
# As in functional mode, flat timing reads hold from the inputs up to 0.2 ns
# shorter than the top's own session, so the repair works against a minimum
# delay that much earlier. Sign-off reads atr_top_shift.sdc without it.
set_input_delay {*}$outside -min -0.2 $inputs

# The reset ports feed the synchronizers' first stage. With the margin above,
# flat timing of ATR-12's top read their hold 0.024 ns short at the fast
# corner, so they get 0.3 ns more.
set_input_delay {*}$outside -min -0.5 [get_ports {rst_n rst_axi_n}]

# The layout's shift-mode hold repair reads this file.
source [file join [file dirname [info script]] atr_top_shift.sdc]

# INPUT HOLD MARGIN
# As in functional mode, flat timing reads hold from the inputs up to 0.2 ns
# shorter than the top's own session, so the repair works against a minimum
# delay that much earlier. Sign-off reads atr_top_shift.sdc without it.
set_input_delay {*}$outside -min -0.2 $inputs

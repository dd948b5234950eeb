# The repairs of global routing legalize again, which put some tree cells
# back under supply straps. They leave them once more, and the nets of the
# moved cells are routed again.
source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] strap_clearance.tcl]
global_route -start_incremental
legalize_clear_of_straps
global_route -end_incremental

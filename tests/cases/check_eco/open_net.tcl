source $::env(ECO_SCRIPTS)/common.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]

# BAD INPUT
# The wire of one rerouted net goes, so the route check must count it open.
set net [lindex [eco_touched_nets $block] 0]
odb::dbWire_destroy [$net getWire]
puts "ECO: the wire of [$net getName] is taken away."

source $::env(ECO_SCRIPTS)/route_check.tcl

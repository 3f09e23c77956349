# Port registers around the mean clock arrival of a database at SS

# Times CLOCK_PORTS_ODB at SS on placement parasitics, with clock wires as
# the flow estimates them, and prints how far the registers on port paths
# lie from the mean clock arrival (flow/port_clocks.tcl).

source $::env(NSR_ROOT)/flow/corner_liberty.tcl
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
nsr_read_corner_liberty SS
read_db $::env(CLOCK_PORTS_ODB)
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source $::env(NSR_ROOT)/flow/cts_wire_rc.tcl
set ::clock_tree_built 1
read_sdc $::env(NSR_ROOT)/constraints/londrina_nsr_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set ::env(NSR_PORT_CLOCK_PS) 20
source $::env(NSR_ROOT)/flow/port_clocks.tcl
lassign [nsr_port_clock_offsets [nsr_port_clock_pins]] slow mean offsets
nsr_report_port_clocks "of [file tail $::env(CLOCK_PORTS_ODB)]" $offsets $slow $mean

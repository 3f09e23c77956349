# Londrina-NSR flow constraints
# The flow times the functional mode with scan_en left free, so that the
# shift paths from QN to SI get hold repair along with the functional ones.
set ::nsr_scan_en_free 1
source $::env(NSR_ROOT)/constraints/londrina_nsr_func.sdc

# scan_en is held at 0 in the functional mode and switches only in the
# shift mode, whose clock has a 10 ns period. Time its paths at that
# period here: at 1 GHz the paths from the port to the clock gates' SE
# pins, which sit near the root of the tree, took setup repair after the
# tree to -35.5 ps in run 005 for no path that the sign-off modes time.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]

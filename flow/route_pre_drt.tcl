# Detailed-route thread count

# The router's memory follows its thread count. Run 012 routed release 1.0
# on 12 threads: about 23 to 27 GiB through its first six iterations, then
# 46.5 GiB at the peak inside the stubborn-tiles iteration, which worked on
# 31 markers left on M3 (signal wires against the supply via stacks) and
# held most of that memory to the end. The machine has 48 GiB and no swap,
# so the router runs on NSR_DRT_THREADS threads and the other stages on
# the flow's count.
if {![info exists ::env(NSR_DRT_THREADS)] || ![string is integer -strict $::env(NSR_DRT_THREADS)] \
      || $::env(NSR_DRT_THREADS) < 1} {
  utl::error FLW 990 "NSR_DRT_THREADS must be a positive thread count."
}
set_thread_count $::env(NSR_DRT_THREADS)
puts "route_pre_drt: detailed route on $::env(NSR_DRT_THREADS) threads"

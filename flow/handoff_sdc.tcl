# Stand-alone SDC view of one mode
#
# Reads the project's constraints of the mode as sign-off reads them, with
# the clock tree built, on the final layout with both corners' parasitics,
# and writes them back out with write_sdc: every port budget then names
# the register clock pin that its reference resolved to, in standard SDC,
# with no file sourced and no helper called. The register is the one whose
# arrival lies nearest the mean at both corners, as the project's helper
# picks it with both corners loaded; the drop-in check times both views
# against the project's constraints one corner at a time.

set mode $::env(HANDOFF_MODE)
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl

# Both corners in one session, as the helper reads them
source $::env(NSR_ROOT)/flow/corner_liberty.tcl
define_corners ss ff
nsr_read_corner_liberty SS ss
nsr_read_corner_liberty FF ff
read_db $::env(HANDOFF_ODB)
foreach corner {ss ff} spef $::env(HANDOFF_SPEF) {
  read_spef -corner $corner $spef
}

set ::clock_tree_built 1
read_sdc $::env(NSR_ROOT)/constraints/londrina_nsr_$mode.sdc
set_propagated_clock [all_clocks]

# The register that the budgets count from. Sign-off reads the constraints
# one corner at a time, and at each corner the helper takes the register
# whose clock arrival, midway between early and late, lies nearest that
# corner's mean. A budget counts from the reference's late arrival for its
# maximum and its early arrival for its minimum, so the view names the
# register whose early and late arrivals lie nearest those of each
# corner's choice.
set chosen [array names ::clock_arrival::chosen clk,*]
if {[llength $chosen] != 1} {
  utl::error FLW 981 "The $mode constraints chose [llength $chosen] reference pins for clk, not one."
}
set helper_pin [string range [lindex $chosen 0] 4 end]
lassign [::clock_arrival::measure clk] name pins means
set corners [dict keys $means]
if {[llength $corners] != 2} {
  utl::error FLW 982 "No mean arrival at both corners: $corners."
}
set arrivals {}
dict for {pin times} $pins {
  set rising {}
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
      lassign $key clock corner edge
      if {$clock eq "clk" && $edge eq "rise"} {
        dict set rising $corner $side $time
      }
    }
  }
  if {[dict size $rising] == 2} {
    dict set arrivals [sta::get_full_name $pin] $rising
  }
}
set per_corner {}
foreach corner $corners {
  set ranked {}
  dict for {label rising} $arrivals {
    set middle [expr {([dict get $rising $corner min] + [dict get $rising $corner max]) / 2}]
    lappend ranked [list [expr {abs($middle - [dict get $means $corner])}] $label]
  }
  dict set per_corner $corner [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
}
set best {}
dict for {label rising} $arrivals {
  set off 0.0
  foreach corner $corners {
    set choice [dict get $arrivals [dict get $per_corner $corner]]
    foreach side {min max} {
      set off [expr {max($off, abs([dict get $rising $corner $side] - [dict get $choice $corner $side]))}]
    }
  }
  if {![llength $best] || $off < [lindex $best 0]} {
    set best [list $off $label]
  }
}
lassign $best worst_off reference
set figures {}
foreach corner $corners {
  set rising [dict get $arrivals $reference]
  lappend figures [format "#   %s: mean arrival %.1f ps over %d registers; the reference arrives at %.1f ps early and %.1f ps late" \
    [string toupper $corner] [expr {[dict get $means $corner] * 1e12}] [dict size $pins] \
    [expr {[dict get $rising $corner min] * 1e12}] [expr {[dict get $rising $corner max] * 1e12}]]
}
lappend figures [format "#   The reference lies within %.2f ps of the registers that sign-off counts from at each corner." \
  [expr {$worst_off * 1e12}]]

# Write the constraints as read, then put the header before them
set view $::env(HANDOFF_SDC_VIEW)
set raw $view.raw
write_sdc -no_timestamp -digits 4 $raw
set handle [open $raw]
set body [read $handle]
close $handle
file delete $raw
set old_words "-reference_pin \[get_pins {$helper_pin}\]"
set count [expr {([string length $body] - [string length [string map [list $old_words ""] $body]]) / [string length $old_words]}]
set body [string map [list $old_words "-reference_pin \[get_pins {$reference}\]"] $body]
if {!$count} {
  utl::error FLW 986 "The written $mode view names no reference pin $helper_pin."
}
foreach {pattern what} {{(?n)^\s*source\M} "a source command" {at_mean_arrival|mean_clock_arrival|clock_arrival::} "a helper call"} {
  if {[regexp $pattern $body]} {
    utl::error FLW 983 "The written $mode view holds $what."
  }
}
if {![regexp -- {-reference_pin} $body]} {
  utl::error FLW 984 "The written $mode view has no port budget with a reference pin."
}
if {![regexp {(?n)^set_propagated_clock} $body]} {
  utl::error FLW 985 "The written $mode view does not propagate the clock."
}

set header [list \
  "# Londrina-NSR $mode mode: stand-alone constraints of the routed block" \
  "# Generated by flow/handoff_sdc.tcl (make handoff) from constraints/londrina_nsr_$mode.sdc," \
  "# as read with the clock tree built on [file tail $::env(HANDOFF_ODB)] and its extracted parasitics." \
  "# Units: ps and fF. Every port budget counts from the clock arrival at one register" \
  "# (-reference_pin $reference):" \
  {*}$figures \
  "# The reference moves with the block's clock tree: take the view from the same build" \
  "# as the netlist and parasitics that it times. The clock is propagated." \
  ""]
set handle [open $view w]
puts $handle [join $header "\n"]
puts -nonewline $handle $body
close $handle
puts "handoff_sdc: $mode reference $reference, $count budgets"
foreach line $figures {
  puts "handoff_sdc: $mode[string range $line 1 end]"
}
puts "handoff_sdc: wrote $view"

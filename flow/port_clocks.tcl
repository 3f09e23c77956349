# Registers on port paths to the mean clock arrival

# The port budgets count from the mean clock arrival at the registers, so a
# register that captures an input or launches an output should be clocked
# near that mean. After the tree, give the early ones on each leaf net a
# clock buffer of their own, up to NSR_PORT_CLOCK_ROUNDS times, until they
# lie within NSR_PORT_CLOCK_PS of the mean at the slow corner. A late one
# moves up past its leaf buffer, where that is a buffer. The procedures need the SDC's helpers (sdc.tcl of the
# sign-off command, which the SDC sources) and propagated clocks.

# Clock pin of a flip-flop, or nothing for clock gates and SRAMs
proc nsr_flop_clock_pin {cell} {
  set master [get_property $cell ref_name]
  if {![regexp {^(SDF|DFF)} $master]} {
    return ""
  }
  return [get_pins -of_objects $cell -filter "name==CLK"]
}

# Clock pins of the flip-flops on paths from the data inputs and to the
# outputs. scan_en is left out: the flow's constraints leave it free, and
# it reaches every flip-flop.
proc nsr_port_clock_pins {} {
  set found [dict create]
  set inputs {}
  foreach port [get_ports -filter "direction==input"] {
    if {[get_name $port] ni {clk scan_en}} {
      lappend inputs $port
    }
  }
  set ends {}
  foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint] {
    lappend ends [get_property $path endpoint]
  }
  foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1000 \
                  -unique_paths_to_endpoint] {
    lappend ends [get_property $path startpoint]
  }
  foreach pin $ends {
    if {[get_property $pin is_port]} continue
    set clock_pin [nsr_flop_clock_pin [get_cells -of_objects $pin]]
    if {$clock_pin ne ""} {
      dict set found [get_full_name $clock_pin] $clock_pin
    }
  }
  return $found
}

# {slow_corner mean_ps {name offset_ps ...}} for the port clock pins, where
# the slow corner is the one with the latest mean
proc nsr_port_clock_offsets {port_pins} {
  lassign [::clock_arrival::measure clk] name pins means
  if {![dict size $means]} {
    utl::error FLW 960 "The clock clk has no propagated arrival at the registers."
  }
  set slow ""
  dict for {corner mean} $means {
    if {$slow eq "" || $mean > [dict get $means $slow]} {
      set slow $corner
    }
  }
  set mean [dict get $means $slow]
  set latency [dict create]
  dict for {pin corners} $pins {
    if {[dict exists $corners $slow]} {
      dict set latency [get_full_name $pin] [dict get $corners $slow]
    }
  }
  set offsets [dict create]
  dict for {pin_name pin} $port_pins {
    if {![dict exists $latency $pin_name]} {
      utl::error FLW 961 "No clock arrival at $pin_name."
    }
    dict set offsets $pin_name [expr {([dict get $latency $pin_name] - $mean) * 1e12}]
  }
  return [list $slow [expr {$mean * 1e12}] $offsets]
}

proc nsr_report_port_clocks {label offsets slow mean} {
  set values [dict values $offsets]
  set early [llength [lmap value $values {expr {$value < -$::env(NSR_PORT_CLOCK_PS) ? 1 : [continue]}}]]
  set late [llength [lmap value $values {expr {$value > $::env(NSR_PORT_CLOCK_PS) ? 1 : [continue]}}]]
  utl::info FLW 962 [format "Port registers %s: %d, at %s from %.1f to %+.1f ps of the mean %.1f ps; %d early and %d late by more than %s ps" \
    $label [llength $values] $slow [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean \
    $early $late $::env(NSR_PORT_CLOCK_PS)]
}

proc nsr_balance_port_clocks {} {
  set limit $::env(NSR_PORT_CLOCK_PS)
  set master [lindex [get_lib_cells */$::env(NSR_PORT_CLOCK_BUFFER)] 0]
  set port_pins [nsr_port_clock_pins]
  if {![dict size $port_pins]} {
    utl::error FLW 963 "No flip-flop on a port path."
  }
  lassign [nsr_port_clock_offsets $port_pins] slow mean offsets
  nsr_report_port_clocks "after the tree" $offsets $slow $mean
  set added 0
  set raised 0
  for {set round 1} {$round <= $::env(NSR_PORT_CLOCK_ROUNDS)} {incr round} {
    # Group the early clock pins by their net
    set groups [dict create]
    dict for {pin_name offset} $offsets {
      if {$offset < -$limit} {
        set pin [dict get $port_pins $pin_name]
        dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
    # Move each late clock pin up past its leaf buffer, where that is a
    # buffer and not a clock gate
    set moved 0
    dict for {pin_name offset} $offsets {
      if {$offset <= $limit} continue
      set pin [dict get $port_pins $pin_name]
      set net [get_nets -of_objects $pin]
      set driver [get_cells -of_objects [lindex [get_pins -of_objects $net -filter "direction==output"] 0]]
      if {![string match BUF* [get_property $driver ref_name]]} continue
      set parent [get_nets -of_objects [get_pins -of_objects $driver -filter "direction==input"]]
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect [sta::sta_to_db_net $parent]
      incr moved
      incr raised
    }
    if {![dict size $groups] && !$moved} break
    # The buffer insertion needs parasitics that follow the moved pins
    if {$moved} {
      estimate_parasitics -placement
    }
    dict for {net_name pins} $groups {
      insert_buffer -buffer_cell $master -load_pins $pins -buffer_name nsr_port_clock_$added \
        -net_name nsr_port_clock_$added
      incr added
    }
    estimate_parasitics -placement
    lassign [nsr_port_clock_offsets $port_pins] slow mean offsets
    nsr_report_port_clocks "after round $round" $offsets $slow $mean
  }
  utl::info FLW 964 "Added $added clock buffers before port registers and moved $raised clock pins up one buffer."
}

# Londrina-NSR scan shift mode
# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan shift on at the scan flip-flops' SE pins, so every flip-flop
# takes SI, and at the scan-out gates' scan_en inputs, so every chain
# reaches its scan_out. Not at the scan_en port: it also drives the clock
# gates' SE, and a constant there disables the gates' CLK to GCLK arcs, so
# that no clock would leave any gate. A gate's SE at 1 in shift opens it,
# which the clock arcs time as they stand.
set shift_pins {}
foreach register [all_registers -edge_triggered] {
  set se [get_pins -quiet [get_full_name $register]/SE]
  if {[llength $se]} {
    lappend shift_pins $se
  }
}
foreach gate [get_cells -quiet scan_out_gate_*] {
  lappend shift_pins [get_pins [get_full_name $gate]/B]
}
# Shift held on at those pins only: the SE of every scan flip-flop and the
# scan_en input of every scan-out gate
set_case_analysis 1 $shift_pins

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs twice as much because their Liberty is typical only.
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# kearney_sdm, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
# Both clocks shift at 10 ns from edges at 0, and scan paths never cross between them.
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name axi_clk -period $shift_period [get_ports axi_clk]
set_clock_uncertainty -setup 300 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk axi_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The record SRAMs have only a typical view, so they take 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Scan enable
# Left free: OpenSTA passes no clock edge through an ICG whose SE is held at 1, so
# holding scan_en high would leave every gated register unclocked. Free, it times the
# shift paths and the capture paths together at the shift clock.

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets, from the mean clock arrival at the registers
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]
set axi_inputs {}
set core_inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_name $port]
  if {[string match s_axi_* $name] || $name eq "scan_in\[18\]"} {
    lappend axi_inputs $port
  } elseif {$name ni {core_rst_n axi_rst_n}} {
    lappend core_inputs $port
  }
}
set axi_outputs {}
set core_outputs {}
foreach port [all_outputs] {
  set name [get_name $port]
  if {[string match s_axi_* $name] || $name eq "scan_out\[18\]"} {
    lappend axi_outputs $port
  } else {
    lappend core_outputs $port
  }
}
set_input_delay {*}$core -max [expr {0.40 * $shift_period}] $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max [expr {0.40 * $shift_period}] $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$axi -max [expr {0.40 * $shift_period}] $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max [expr {0.40 * $shift_period}] $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Asynchronous resets
set core_reset_stage [get_pins u_core_sync/first_stage*/D]
set axi_reset_stage [get_pins u_axi_sync/first_stage*/D]
# core_rst_n is asynchronous and enters only its synchronizer's first stage: a bound there, no clock budget
set_max_delay -ignore_clock_latency 400 -from [get_ports core_rst_n] -to $core_reset_stage
# An asynchronous reset has no hold relation to the clock that samples it
set_false_path -hold -from [get_ports core_rst_n]
# axi_rst_n is asynchronous and enters only its synchronizer's first stage: a bound there, no clock budget
set_max_delay -ignore_clock_latency 400 -from [get_ports axi_rst_n] -to $axi_reset_stage
# An asynchronous reset has no hold relation to the clock that samples it
set_false_path -hold -from [get_ports axi_rst_n]

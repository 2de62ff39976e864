# kearney_sdm, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
# axi_clk comes from the same source at half the rate. Both start at 0, so its
# rising edges fall on every other core_clk edge and the crossings are timed as
# synchronous paths.
set core_period 927.5
set axi_period [expr {2 * $core_period}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name axi_clk -period $axi_period -waveform [list 0 $core_period] [get_ports axi_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.03 * $axi_period}] [get_clocks axi_clk]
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
# The flow sets FLOW_SCAN_EN_FREE to leave it free, so that the shift paths from QN
# to SI get hold repair along with the functional ones.
if {![info exists ::env(FLOW_SCAN_EN_FREE)]} {
  # Functional mode: scan enable held low, clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
# The block's timing views are written without the driver, since write_timing_model
# would add its delay to every arc from an input.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets, from the mean clock arrival at the registers
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

# Symbol stream
set_input_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports sym_*]
set_input_delay {*}$core -min 0 [get_ports sym_*]

# LLR stream
set_output_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports llr_*]
set_output_delay {*}$core -min 0 [get_ports llr_*]

# AXI4-Lite
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi -max [expr {0.45 * $axi_period}] $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max [expr {0.45 * $axi_period}] $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Scan: chains 0 to 17 on core_clk, chain 18 on axi_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max [expr {0.40 * $core_period}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {0.40 * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$axi -max [expr {0.40 * $axi_period}] [get_ports {scan_in[18]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$axi -max [expr {0.40 * $axi_period}] [get_ports {scan_out[18]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[18]}]

# The flow leaves scan_en free but times it from the clock edge. Sign-off holds it low in
# this mode and times it in shift mode, so the flow needs only to buffer it, not to race
# the clock gates' early test-enable checks.
set scan_en_budget [expr {[info exists ::env(FLOW_SCAN_EN_FREE)] ? 0 : 0.40}]
set_input_delay {*}$core -max [expr {$scan_en_budget * $core_period}] [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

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

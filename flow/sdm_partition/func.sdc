# sdm_partition, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# core_clk
set core_period 927.5
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The delay-buffer SRAM has only a typical view, so it takes 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Scan enable
# The flow sets FLOW_SCAN_EN_FREE to leave it free, so that the shift paths from QN
# to SI get hold repair along with the functional ones.
if {![info exists ::env(FLOW_SCAN_EN_FREE)]} {
  # Functional mode: scan enable held low, clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
# The timing views for the top are written without the driver, since write_timing_model
# would add its delay to every arc from an input.
if {![info exists ::env(PARTITION_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets, from the mean clock arrival at the registers
set core [at_mean_arrival core_clk]

# Symbol stream from the south strip
set_input_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports {sym_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {sym_data[*]}]
set_input_delay {*}$core -max [expr {0.60 * $core_period}] [get_ports {sym_valid sym_pilot}]
set_input_delay {*}$core -min 0 [get_ports {sym_valid sym_pilot}]

# Configuration, reset and scan from the west column
set_input_delay {*}$core -max [expr {0.55 * $core_period}] [get_ports {cfg_*}]
set_input_delay {*}$core -min 0 [get_ports {cfg_*}]
set_input_delay {*}$core -max [expr {0.55 * $core_period}] [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$core -max [expr {0.55 * $core_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max [expr {0.55 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# The flow leaves scan_en free but times it from the clock edge. Sign-off holds it low in
# this mode and times it in shift mode, so the flow needs only to buffer it, not to race
# the clock gates' early test-enable checks.
set scan_en_budget [expr {[info exists ::env(FLOW_SCAN_EN_FREE)] ? 0 : 0.55}]
set_input_delay {*}$core -max [expr {$scan_en_budget * $core_period}] [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Estimator loop and record broadcast in the north band
set_output_delay {*}$core -max [expr {0.65 * $core_period}] [get_ports {stat_*}]
set_output_delay {*}$core -min 0 [get_ports {stat_*}]
set_input_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports {thr_*}]
set_input_delay {*}$core -min 0 [get_ports {thr_*}]
set_input_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports {rec_valid rec_addr[*] rec_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {rec_valid rec_addr[*] rec_data[*]}]
set_output_delay {*}$core -max [expr {0.60 * $core_period}] [get_ports rec_ready]
set_output_delay {*}$core -min 0 [get_ports rec_ready]

# LLR stream to the output bank
set_output_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports {llr_*}]
set_output_delay {*}$core -min 0 [get_ports {llr_*}]

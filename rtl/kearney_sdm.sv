// KEARNEY-SDM top level: four demap partitions, two per polarization, and the common logic around
// them. The south strip registers the stream's valid and pilot bits and lane 0 of each
// polarization; the band registers them again and frames intervals as the partitions do, one
// cycle behind them. The band holds the pilot unit, an estimator, a record memory and a record
// broadcast per polarization, and the LLR output registers. The west column holds the AXI4-Lite registers and the reset synchronizers.
module kearney_sdm
  import sdm_pkg::*;
(
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,

  // Symbol stream
  input  logic         sym_valid,
  input  logic         sym_pilot,
  input  logic [255:0] sym_data,

  // LLR stream
  output logic         llr_valid,
  output logic         llr_pilot,
  output logic [479:0] llr_data,

  // AXI4-Lite slave
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // Scan; the chains are stitched after synthesis
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [18:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [18:0]  scan_out
);

  logic         core_reset_n;
  logic         axi_reset_n;

  // Configuration
  logic         cfg_slip_enable;
  logic         cfg_gate_enable;
  logic [4:0]   cfg_grid;
  logic [23:0]  cfg_prior;
  logic [5:0]   cfg_slip_weight;
  logic [3:0]   cfg_pilot_shift;
  logic [7:0]   cfg_gate;
  logic [15:0]  cfg_floor;
  logic [11:0]  cfg_min_count;
  logic [7:0]   cfg_phase_weight;
  logic [15:0]  cfg_pilot_x;
  logic [15:0]  cfg_pilot_y;

  // South strip and framing
  logic         input_valid;
  logic         input_pilot;
  logic [15:0]  input_lane_x;
  logic [15:0]  input_lane_y;
  logic         band_valid;
  logic         band_pilot;
  logic [15:0]  band_lane_x;
  logic [15:0]  band_lane_y;
  logic [7:0]   band_gate;
  logic [15:0]  band_floor;
  logic [3:0]   band_pilot_shift;
  logic [15:0]  band_pilot_x;
  logic [15:0]  band_pilot_y;
  logic         beat_first;
  logic         beat_is_pilot;
  logic         interval_close;
  logic [3:0]   close_length;
  logic         close_pilot_first;
  logic [3:0]   close_pilot_position;
  logic         close_pilot_ok;
  logic         realign_event;
  logic         missing_event;
  logic         pilot_start;
  logic [8:0]   beats_written;

  // Pilot metrics and the closed interval
  logic [19:0]  metrics_x;
  logic [19:0]  metrics_y;
  logic         close_clk;
  logic [9:0]   closed_framing;
  logic [7:0]   closed_gate;
  logic [15:0]  closed_floor;
  logic [19:0]  closed_metrics_x;
  logic [19:0]  closed_metrics_y;

  // Status
  logic [15:0]  realign_total;
  logic [15:0]  missing_total;
  logic [15:0]  late_total;
  logic [31:0]  interval_total;
  logic [1:0]   late_events;
  logic         late_interval;
  logic [3:0]   close_delay;

  // Partition interfaces, index q = partition
  logic [3:0]   stat_valid;
  logic [STAT_COUNT_BITS-1:0]        stat_count [4];
  logic [STAT_ENERGY_BITS-1:0]       stat_energy [4];
  logic signed [STAT_PHASE_BITS-1:0] stat_phase [4];
  logic [3:0]   rec_ready;
  logic [3:0]   partition_llr_valid;
  logic [3:0]   partition_llr_pilot;
  logic [479:0] partition_llr_data;

  // Per polarization, index p = 0 for X and 1 for Y
  logic [1:0]   thr_valid;
  logic [1:0]   thr_parity;
  logic [THRESHOLD_BITS-1:0] thr_energy [2];
  logic [1:0]   rec_valid;
  logic [2:0]   rec_addr [2];
  logic [63:0]  rec_data [2];
  logic [15:0]  estimate_scale [2];
  logic [11:0]  estimate_phase [2];
  logic [11:0]  window_count [2];
  logic [1:0]   record_write_enable;
  logic [5:0]   record_write_address [2];
  logic [63:0]  record_write_data [2];
  logic [63:0]  record_write_mask [2];
  logic [1:0]   record_read_enable;
  logic [5:0]   record_read_address [2];
  logic [63:0]  record_read_data [2];
  logic [1:0]   fetch_request;
  logic [5:0]   fetch_address [2];
  logic [1:0]   fetch_grant;
  logic [1:0]   center_valid;
  logic [5:0]   center_index [2];
  logic [1:0]   demap_start;
  logic [11:0]  demap_count [2];
  logic [15:0]  demap_mantissa [2];
  logic [15:0]  demap_reciprocal [2];
  logic [4:0]   demap_shift [2];
  logic         demap_done;
  logic [15:0]  demap_scale [2];
  logic [13:0]  demap_weighted [2];

  // Reset synchronizers
  sdm_sync u_core_sync (
    .clk(core_clk),
    .reset_in_n(core_rst_n),
    .reset_out_n(core_reset_n)
  );

  sdm_sync u_axi_sync (
    .clk(axi_clk),
    .reset_in_n(axi_rst_n),
    .reset_out_n(axi_reset_n)
  );

  // AXI4-Lite registers
  sdm_axi_regs u_axi_regs (
    .axi_clk(axi_clk),
    .axi_rst_n(axi_reset_n),
    .scan_en(scan_en),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .cfg_slip_enable(cfg_slip_enable),
    .cfg_gate_enable(cfg_gate_enable),
    .cfg_grid(cfg_grid),
    .cfg_prior(cfg_prior),
    .cfg_slip_weight(cfg_slip_weight),
    .cfg_pilot_shift(cfg_pilot_shift),
    .cfg_gate(cfg_gate),
    .cfg_floor(cfg_floor),
    .cfg_min_count(cfg_min_count),
    .cfg_phase_weight(cfg_phase_weight),
    .cfg_pilot_x(cfg_pilot_x),
    .cfg_pilot_y(cfg_pilot_y),
    .status_realign(realign_total),
    .status_missing(missing_total),
    .status_late(late_total),
    .status_intervals(interval_total),
    .status_estimate_x({estimate_phase[0], estimate_scale[0]}),
    .status_estimate_y({estimate_phase[1], estimate_scale[1]}),
    .status_count_x(window_count[0]),
    .status_count_y(window_count[1])
  );

  // South strip; beats that arrive while the core is in reset are dropped here and in the
  // partitions alike
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= sym_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    input_pilot <= sym_pilot;
    input_lane_x <= sym_data[15:0];
    input_lane_y <= sym_data[143:128];
  end

  // Band stage: the strip's registers sit at the south pins, 200 um from the framing, the pilot
  // unit and the closed-interval registers in the band. Everything that the band takes from the
  // strip or samples from the configuration passes one more register here, so the band runs one
  // cycle behind the strip and still closes each interval four cycles ahead of its statistics.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      band_valid <= 1'b0;
    end else begin
      band_valid <= input_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    band_pilot <= input_pilot;
    band_lane_x <= input_lane_x;
    band_lane_y <= input_lane_y;
    band_gate <= cfg_gate;
    band_floor <= cfg_floor;
    band_pilot_shift <= cfg_pilot_shift;
    band_pilot_x <= cfg_pilot_x;
    band_pilot_y <= cfg_pilot_y;
  end

  // Interval framing, the same as in every partition
  // verilator lint_off PINCONNECTEMPTY
  sdm_framing u_framing (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .beat_valid(band_valid),
    .beat_pilot(band_pilot),
    .beat_count(),
    .beat_position(),
    .beat_first(beat_first),
    .beat_last(),
    .beat_is_pilot(beat_is_pilot),
    .beat_parity(),
    .interval_close(interval_close),
    .close_length(close_length),
    .close_pilot_first(close_pilot_first),
    .close_pilot_position(close_pilot_position),
    .close_pilot_ok(close_pilot_ok),
    .realign_event(realign_event),
    .missing_event(missing_event)
  );
  // verilator lint_on PINCONNECTEMPTY

  assign pilot_start = band_valid && beat_first && beat_is_pilot;

  // Write side of the partitions' delay buffers
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      beats_written <= 9'd0;
    end else if (input_valid) begin
      beats_written <= beats_written + 9'd1;
    end
  end

  // Pilot unit
  sdm_pilot_unit u_pilot_unit (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .pilot_start(pilot_start),
    .symbol_x(band_lane_x),
    .symbol_y(band_lane_y),
    .cfg_pilot_x(band_pilot_x),
    .cfg_pilot_y(band_pilot_y),
    .cfg_pilot_shift(band_pilot_shift),
    .metrics_x(metrics_x),
    .metrics_y(metrics_y)
  );

  // Closed interval, with the gate constant and floor of its closing beat, held until its
  // statistics arrive four cycles later
  sdm_clock_gate u_close_gate (
    .clk(core_clk),
    .enable(interval_close || !core_reset_n),
    .test_enable(scan_en),
    .gated_clk(close_clk)
  );

  always_ff @(posedge close_clk) begin
    if (interval_close) begin
      closed_framing <= {close_pilot_ok, close_pilot_position, close_pilot_first, close_length};
      closed_metrics_x <= metrics_x;
      closed_metrics_y <= metrics_y;
      closed_gate <= band_gate;
      closed_floor <= band_floor;
    end
  end

  // Status counters; LATE counts intervals, and the records of both polarizations go late in
  // the same cycle
  assign late_interval = |late_events;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      realign_total <= 16'd0;
      missing_total <= 16'd0;
      late_total <= 16'd0;
      interval_total <= 32'd0;
    end else begin
      if (realign_event && realign_total != 16'hFFFF) begin
        realign_total <= realign_total + 16'd1;
      end
      if (missing_event && missing_total != 16'hFFFF) begin
        missing_total <= missing_total + 16'd1;
      end
      if (late_interval && late_total != 16'hFFFF) begin
        late_total <= late_total + 16'd1;
      end
      if (interval_close) begin
        interval_total <= interval_total + 32'd1;
      end
    end
  end

  // Estimators, record memories and broadcasts, one set per polarization
  for (genvar p = 0; p < 2; p++) begin : g_polarization
    sdm_estimator u_estimator (
      .clk(core_clk),
      .rst_n(core_reset_n),
      .scan_en(scan_en),
      .stat_valid_a(stat_valid[2*p]),
      .stat_count_a(stat_count[2*p]),
      .stat_energy_a(stat_energy[2*p]),
      .stat_phase_a(stat_phase[2*p]),
      .stat_valid_b(stat_valid[2*p+1]),
      .stat_count_b(stat_count[2*p+1]),
      .stat_energy_b(stat_energy[2*p+1]),
      .stat_phase_b(stat_phase[2*p+1]),
      .interval_fields({closed_framing, p == 0 ? closed_metrics_x : closed_metrics_y}),
      .interval_gate(closed_gate),
      .interval_floor(closed_floor),
      .cfg_min_count(cfg_min_count),
      .cfg_gate_enable(cfg_gate_enable),
      .thr_valid(thr_valid[p]),
      .thr_parity(thr_parity[p]),
      .thr_energy(thr_energy[p]),
      .demap_start(demap_start[p]),
      .demap_count(demap_count[p]),
      .demap_mantissa(demap_mantissa[p]),
      .demap_reciprocal(demap_reciprocal[p]),
      .demap_shift(demap_shift[p]),
      .demap_done(demap_done),
      .demap_scale(demap_scale[p]),
      .demap_weighted(demap_weighted[p]),
      .estimate_scale(estimate_scale[p]),
      .estimate_phase(estimate_phase[p]),
      .window_count(window_count[p]),
      .record_write_enable(record_write_enable[p]),
      .record_write_address(record_write_address[p]),
      .record_write_data(record_write_data[p]),
      .record_write_mask(record_write_mask[p]),
      .record_read_enable(record_read_enable[p]),
      .record_read_address(record_read_address[p]),
      .record_read_data(record_read_data[p][29:0]),
      .fetch_request(fetch_request[p]),
      .fetch_address(fetch_address[p]),
      .fetch_grant(fetch_grant[p]),
      .center_valid(center_valid[p]),
      .center_index(center_index[p])
    );

    sdm_sram_64x64 u_record_memory (
      .clk(core_clk),
      .rst_n(core_reset_n),
      .write_enable(record_write_enable[p]),
      .write_address(record_write_address[p]),
      .write_data(record_write_data[p]),
      .write_mask(record_write_mask[p]),
      .read_enable(record_read_enable[p]),
      .read_address(record_read_address[p]),
      .read_data(record_read_data[p])
    );

    sdm_broadcast u_broadcast (
      .clk(core_clk),
      .rst_n(core_reset_n),
      .scan_en(scan_en),
      .cfg_grid(cfg_grid),
      .cfg_slip_weight(cfg_slip_weight),
      .cfg_slip_enable(cfg_slip_enable),
      .beats_written(beats_written),
      .beat_valid(input_valid),
      .center_valid(center_valid[p]),
      .center_index(center_index[p]),
      .fetch_request(fetch_request[p]),
      .fetch_address(fetch_address[p]),
      .fetch_grant(fetch_grant[p]),
      .record_read_data(record_read_data[p][58:29]),
      .rec_ready_a(rec_ready[2*p]),
      .rec_ready_b(rec_ready[2*p+1]),
      .rec_valid(rec_valid[p]),
      .rec_addr(rec_addr[p]),
      .rec_data(rec_data[p]),
      .late_event(late_events[p])
    );
  end

  // Demap-scale and phase-factor multiplier of both estimators, which run in lockstep
  sdm_demap_unit u_demap_unit (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .start(demap_start[0]),
    .count_x(demap_count[0]),
    .mantissa_x(demap_mantissa[0]),
    .reciprocal_x(demap_reciprocal[0]),
    .shift_x(demap_shift[0]),
    .count_y(demap_count[1]),
    .mantissa_y(demap_mantissa[1]),
    .reciprocal_y(demap_reciprocal[1]),
    .shift_y(demap_shift[1]),
    .cfg_phase_weight(cfg_phase_weight),
    .done(demap_done),
    .scale_x(demap_scale[0]),
    .weighted_x(demap_weighted[0]),
    .scale_y(demap_scale[1]),
    .weighted_y(demap_weighted[1])
  );

  // Partitions; 0 and 1 take lanes 0-3 and 4-7 of X, 2 and 3 those of Y, and lane 0 of 0 and 2
  // carries the pilot
  sdm_partition u_partition_0 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .sym_valid(sym_valid),
    .sym_pilot(sym_pilot),
    .sym_data(sym_data[63:0]),
    .cfg_pilot_lane(1'b1),
    .cfg_grid(cfg_grid),
    .cfg_prior(cfg_prior),
    .stat_valid(stat_valid[0]),
    .stat_count(stat_count[0]),
    .stat_energy(stat_energy[0]),
    .stat_phase(stat_phase[0]),
    .thr_valid(thr_valid[0]),
    .thr_parity(thr_parity[0]),
    .thr_energy(thr_energy[0]),
    .rec_valid(rec_valid[0]),
    .rec_addr(rec_addr[0]),
    .rec_data(rec_data[0]),
    .rec_ready(rec_ready[0]),
    .llr_valid(partition_llr_valid[0]),
    .llr_pilot(partition_llr_pilot[0]),
    .llr_data(partition_llr_data[119:0])
  );

  sdm_partition u_partition_1 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .sym_valid(sym_valid),
    .sym_pilot(sym_pilot),
    .sym_data(sym_data[127:64]),
    .cfg_pilot_lane(1'b0),
    .cfg_grid(cfg_grid),
    .cfg_prior(cfg_prior),
    .stat_valid(stat_valid[1]),
    .stat_count(stat_count[1]),
    .stat_energy(stat_energy[1]),
    .stat_phase(stat_phase[1]),
    .thr_valid(thr_valid[0]),
    .thr_parity(thr_parity[0]),
    .thr_energy(thr_energy[0]),
    .rec_valid(rec_valid[0]),
    .rec_addr(rec_addr[0]),
    .rec_data(rec_data[0]),
    .rec_ready(rec_ready[1]),
    .llr_valid(partition_llr_valid[1]),
    .llr_pilot(partition_llr_pilot[1]),
    .llr_data(partition_llr_data[239:120])
  );

  sdm_partition u_partition_2 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .sym_valid(sym_valid),
    .sym_pilot(sym_pilot),
    .sym_data(sym_data[191:128]),
    .cfg_pilot_lane(1'b1),
    .cfg_grid(cfg_grid),
    .cfg_prior(cfg_prior),
    .stat_valid(stat_valid[2]),
    .stat_count(stat_count[2]),
    .stat_energy(stat_energy[2]),
    .stat_phase(stat_phase[2]),
    .thr_valid(thr_valid[1]),
    .thr_parity(thr_parity[1]),
    .thr_energy(thr_energy[1]),
    .rec_valid(rec_valid[1]),
    .rec_addr(rec_addr[1]),
    .rec_data(rec_data[1]),
    .rec_ready(rec_ready[2]),
    .llr_valid(partition_llr_valid[2]),
    .llr_pilot(partition_llr_pilot[2]),
    .llr_data(partition_llr_data[359:240])
  );

  sdm_partition u_partition_3 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .sym_valid(sym_valid),
    .sym_pilot(sym_pilot),
    .sym_data(sym_data[255:192]),
    .cfg_pilot_lane(1'b0),
    .cfg_grid(cfg_grid),
    .cfg_prior(cfg_prior),
    .stat_valid(stat_valid[3]),
    .stat_count(stat_count[3]),
    .stat_energy(stat_energy[3]),
    .stat_phase(stat_phase[3]),
    .thr_valid(thr_valid[1]),
    .thr_parity(thr_parity[1]),
    .thr_energy(thr_energy[1]),
    .rec_valid(rec_valid[1]),
    .rec_addr(rec_addr[1]),
    .rec_data(rec_data[1]),
    .rec_ready(rec_ready[3]),
    .llr_valid(partition_llr_valid[3]),
    .llr_pilot(partition_llr_pilot[3]),
    .llr_data(partition_llr_data[479:360])
  );

  assign scan_out[18:16] = 3'b000;

  // Output registers
  sdm_output_bank u_output_bank (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .valid_in(partition_llr_valid[0]),
    .pilot_in(partition_llr_pilot[0]),
    .data_in(partition_llr_data),
    .llr_valid(llr_valid),
    .llr_pilot(llr_pilot),
    .llr_data(llr_data)
  );

  // The band frames intervals one cycle behind the partitions, whose statistics arrive at loop
  // edge 5, four cycles after the band closes the interval; the closed fields are held for them
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      close_delay <= 4'd0;
    end else begin
      close_delay <= {close_delay[2:0], interval_close};
    end
  end

  // The checks are off while the reset input or its synchronized copy is low. The input comes
  // from the pins, so it also keeps them off from a random start, before the synchronizer holds
  // a defined value.
  framing_check: assert property (@(posedge core_clk) disable iff (!core_rst_n || !core_reset_n)
    stat_valid[0] == close_delay[3]);

  polarization_check: assert property (@(posedge core_clk)
    disable iff (!core_rst_n || !core_reset_n)
    demap_start[0] == demap_start[1]);

  lockstep_check: assert property (@(posedge core_clk) disable iff (!core_rst_n || !core_reset_n)
    &partition_llr_valid == |partition_llr_valid && &partition_llr_pilot == |partition_llr_pilot);

endmodule

// AXI4-Lite register slave on axi_clk. Write address and data are held until both are present,
// the register is written on the next edge and the response follows. A read is answered on the
// edge that accepts its address, so a read that meets a write of the same register returns the
// old value. Status comes straight from core_clk registers, which are synchronous to axi_clk.
module sdm_axi_regs (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        scan_en,

  // Write address, data and response
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] s_axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,

  // Read address and data
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] s_axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // Configuration
  output logic        cfg_slip_enable,
  output logic        cfg_gate_enable,
  output logic [4:0]  cfg_grid,
  output logic [23:0] cfg_prior,
  output logic [5:0]  cfg_slip_weight,
  output logic [3:0]  cfg_pilot_shift,
  output logic [7:0]  cfg_gate,
  output logic [15:0] cfg_floor,
  output logic [11:0] cfg_min_count,
  output logic [7:0]  cfg_phase_weight,
  output logic [15:0] cfg_pilot_x,
  output logic [15:0] cfg_pilot_y,

  // Status
  input  logic [15:0] status_realign,
  input  logic [15:0] status_missing,
  input  logic [15:0] status_late,
  input  logic [31:0] status_intervals,
  input  logic [27:0] status_estimate_x,
  input  logic [27:0] status_estimate_y,
  input  logic [11:0] status_count_x,
  input  logic [11:0] status_count_y
);

  // Word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_GRID = 10'h002;
  localparam logic [9:0] ADDRESS_PRIOR = 10'h003;
  localparam logic [9:0] ADDRESS_SLIP = 10'h004;
  localparam logic [9:0] ADDRESS_GATE = 10'h005;
  localparam logic [9:0] ADDRESS_MIN_COUNT = 10'h006;
  localparam logic [9:0] ADDRESS_PHASE = 10'h007;
  localparam logic [9:0] ADDRESS_PILOT_X = 10'h008;
  localparam logic [9:0] ADDRESS_PILOT_Y = 10'h009;
  localparam logic [9:0] ADDRESS_REALIGN = 10'h010;
  localparam logic [9:0] ADDRESS_MISSING = 10'h011;
  localparam logic [9:0] ADDRESS_LATE = 10'h012;
  localparam logic [9:0] ADDRESS_INTERVALS = 10'h013;
  localparam logic [9:0] ADDRESS_ESTIMATE_X = 10'h014;
  localparam logic [9:0] ADDRESS_ESTIMATE_Y = 10'h015;
  localparam logic [9:0] ADDRESS_COUNT = 10'h016;

  localparam logic [31:0] IDENTIFIER = 32'h5D4D_0100;

  logic        write_address_held;
  logic [9:0]  write_address;
  logic        write_data_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_fire;
  logic        config_clk;

  logic [5:0]  prior_1;
  logic [5:0]  prior_3;
  logic [5:0]  prior_5;
  logic [5:0]  prior_7;
  logic [7:0]  pilot_x_in_phase;
  logic [7:0]  pilot_x_quadrature;
  logic [7:0]  pilot_y_in_phase;
  logic [7:0]  pilot_y_quadrature;

  logic [31:0] read_value;

  // Handshakes
  assign s_axi_awready = axi_rst_n && !write_address_held;
  assign s_axi_wready = axi_rst_n && !write_data_held;
  assign s_axi_arready = axi_rst_n && !s_axi_rvalid;
  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  assign write_fire = write_address_held && write_data_held && !s_axi_bvalid;

  // Write address and data holding
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      if (s_axi_awvalid && s_axi_awready) begin
        write_address_held <= 1'b1;
      end else if (write_fire) begin
        write_address_held <= 1'b0;
      end

      if (s_axi_wvalid && s_axi_wready) begin
        write_data_held <= 1'b1;
      end else if (write_fire) begin
        write_data_held <= 1'b0;
      end

      if (write_fire) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      write_address <= s_axi_awaddr[11:2];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_wvalid && s_axi_wready) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // Configuration bank
  sdm_clock_gate u_config_gate (
    .clk(axi_clk),
    .enable(write_fire || !axi_rst_n),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!axi_rst_n) begin
      cfg_slip_enable <= 1'b1;
      cfg_gate_enable <= 1'b1;
      cfg_grid <= 5'd16;
      prior_1 <= 6'd0;
      prior_3 <= 6'd0;
      prior_5 <= 6'd0;
      prior_7 <= 6'd0;
      cfg_slip_weight <= 6'd16;
      cfg_pilot_shift <= 4'd6;
      cfg_gate <= 8'h40;
      cfg_floor <= 16'd16;
      cfg_min_count <= 12'd64;
      cfg_phase_weight <= 8'd27;
      pilot_x_in_phase <= 8'h50;
      pilot_x_quadrature <= 8'h50;
      pilot_y_in_phase <= 8'h50;
      pilot_y_quadrature <= 8'h50;
    end else if (write_fire) begin
      case (write_address)
        ADDRESS_CTRL: begin
          if (write_strobe[0]) begin
            cfg_slip_enable <= write_data[0];
            cfg_gate_enable <= write_data[1];
          end
        end
        ADDRESS_GRID: begin
          if (write_strobe[0]) begin
            cfg_grid <= write_data[4:0];
          end
        end
        ADDRESS_PRIOR: begin
          if (write_strobe[0]) begin
            prior_1 <= write_data[5:0];
          end
          if (write_strobe[1]) begin
            prior_3 <= write_data[13:8];
          end
          if (write_strobe[2]) begin
            prior_5 <= write_data[21:16];
          end
          if (write_strobe[3]) begin
            prior_7 <= write_data[29:24];
          end
        end
        ADDRESS_SLIP: begin
          if (write_strobe[0]) begin
            cfg_slip_weight <= write_data[5:0];
          end
          if (write_strobe[1]) begin
            cfg_pilot_shift <= write_data[11:8];
          end
        end
        ADDRESS_GATE: begin
          if (write_strobe[0]) begin
            cfg_gate <= write_data[7:0];
          end
          if (write_strobe[2]) begin
            cfg_floor[7:0] <= write_data[23:16];
          end
          if (write_strobe[3]) begin
            cfg_floor[15:8] <= write_data[31:24];
          end
        end
        ADDRESS_MIN_COUNT: begin
          if (write_strobe[0]) begin
            cfg_min_count[7:0] <= write_data[7:0];
          end
          if (write_strobe[1]) begin
            cfg_min_count[11:8] <= write_data[11:8];
          end
        end
        ADDRESS_PHASE: begin
          if (write_strobe[0]) begin
            cfg_phase_weight <= write_data[7:0];
          end
        end
        ADDRESS_PILOT_X: begin
          if (write_strobe[0]) begin
            pilot_x_in_phase <= write_data[7:0];
          end
          if (write_strobe[1]) begin
            pilot_x_quadrature <= write_data[15:8];
          end
        end
        ADDRESS_PILOT_Y: begin
          if (write_strobe[0]) begin
            pilot_y_in_phase <= write_data[7:0];
          end
          if (write_strobe[1]) begin
            pilot_y_quadrature <= write_data[15:8];
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign cfg_prior = {prior_7, prior_5, prior_3, prior_1};
  assign cfg_pilot_x = {pilot_x_quadrature, pilot_x_in_phase};
  assign cfg_pilot_y = {pilot_y_quadrature, pilot_y_in_phase};

  // Read selection
  always_comb begin
    case (s_axi_araddr[11:2])
      ADDRESS_ID: read_value = IDENTIFIER;
      ADDRESS_CTRL: read_value = {30'd0, cfg_gate_enable, cfg_slip_enable};
      ADDRESS_GRID: read_value = {27'd0, cfg_grid};
      ADDRESS_PRIOR: read_value = {2'd0, prior_7, 2'd0, prior_5, 2'd0, prior_3, 2'd0, prior_1};
      ADDRESS_SLIP: read_value = {20'd0, cfg_pilot_shift, 2'd0, cfg_slip_weight};
      ADDRESS_GATE: read_value = {cfg_floor, 8'd0, cfg_gate};
      ADDRESS_MIN_COUNT: read_value = {20'd0, cfg_min_count};
      ADDRESS_PHASE: read_value = {24'd0, cfg_phase_weight};
      ADDRESS_PILOT_X: read_value = {16'd0, cfg_pilot_x};
      ADDRESS_PILOT_Y: read_value = {16'd0, cfg_pilot_y};
      ADDRESS_REALIGN: read_value = {16'd0, status_realign};
      ADDRESS_MISSING: read_value = {16'd0, status_missing};
      ADDRESS_LATE: read_value = {16'd0, status_late};
      ADDRESS_INTERVALS: read_value = status_intervals;
      ADDRESS_ESTIMATE_X: read_value = {4'd0, status_estimate_x};
      ADDRESS_ESTIMATE_Y: read_value = {4'd0, status_estimate_y};
      ADDRESS_COUNT: read_value = {4'd0, status_count_y, 4'd0, status_count_x};
      default: read_value = 32'd0;
    endcase
  end

  // Read response
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axi_rvalid <= 1'b0;
    end else if (s_axi_arvalid && s_axi_arready) begin
      s_axi_rvalid <= 1'b1;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_arvalid && s_axi_arready) begin
      s_axi_rdata <= read_value;
    end
  end

endmodule

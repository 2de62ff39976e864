// Four-state check that no control output is unknown after each reset
`timescale 1ps / 1ps

module reset_xcheck_tb;

  localparam int HALF_PERIOD_PS = 464;

  logic         core_clk;
  logic         axi_clk;
  logic         core_rst_n;
  logic         axi_rst_n;
  logic         sym_valid;
  logic         sym_pilot;
  logic [255:0] sym_data;
  logic         llr_valid;
  logic         llr_pilot;
  logic [479:0] llr_data;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         scan_en;
  logic [18:0]  scan_in;
  logic [18:0]  scan_out;

  kearney_sdm dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .sym_valid     (sym_valid),
    .sym_pilot     (sym_pilot),
    .sym_data      (sym_data),
    .llr_valid     (llr_valid),
    .llr_pilot     (llr_pilot),
    .llr_data      (llr_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int  errors;
  int  checked;
  int  output_beats;
  int  responses;
  bit  checking;
  int  beat;

  // Clocks, with AXI rising edges on every other core rising edge
  initial begin
    core_clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #HALF_PERIOD_PS;
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #HALF_PERIOD_PS;
      core_clk = 1'b0;
    end
  end

  // Control outputs
  always @(negedge core_clk) begin
    if (checking) begin
      checked++;
      output_beats += llr_valid === 1'b1;
      responses += (s_axi_bvalid === 1'b1) + (s_axi_rvalid === 1'b1);
      if ((^{llr_valid, llr_pilot, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
             s_axi_arready, s_axi_rvalid, s_axi_rresp}) === 1'bx) begin
        errors++;
        if (errors <= 10) begin
          $display("unknown control output at %0t ps: llr_valid %b llr_pilot %b awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b",
                   $time, llr_valid, llr_pilot, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                   s_axi_arready, s_axi_rvalid, s_axi_rresp);
        end
      end
    end
  end

  // Symbol beats, with a pilot marker every eight; the data is unknown between beats
  task automatic stream(input int beats);
    for (int i = 0; i < beats; i++) begin
      @(negedge core_clk);
      sym_valid = 1'b1;
      sym_pilot = (beat % 8) == 0;
      for (int word = 0; word < 8; word++) begin
        sym_data[32 * word +: 32] = $random;
      end
      beat++;
      if (i % 13 == 12) begin
        @(negedge core_clk);
        sym_valid = 1'b0;
        sym_pilot = 1'b0;
        sym_data = 'x;
      end
    end
    @(negedge core_clk);
    sym_valid = 1'b0;
    sym_pilot = 1'b0;
    sym_data = 'x;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(negedge axi_clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b1;
    waited = 0;
    while ((s_axi_awvalid || s_axi_wvalid || !s_axi_bvalid) && waited < 32) begin
      @(posedge axi_clk);
      if (s_axi_awready) begin
        s_axi_awvalid <= 1'b0;
      end
      if (s_axi_wready) begin
        s_axi_wvalid <= 1'b0;
      end
      waited++;
      @(negedge axi_clk);
    end
    @(posedge axi_clk);
    @(negedge axi_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address);
    int waited;
    @(negedge axi_clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b1;
    waited = 0;
    while ((s_axi_arvalid || !s_axi_rvalid) && waited < 32) begin
      @(posedge axi_clk);
      if (s_axi_arready) begin
        s_axi_arvalid <= 1'b0;
      end
      waited++;
      @(negedge axi_clk);
    end
    @(posedge axi_clk);
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  initial begin
    errors = 0;
    checked = 0;
    output_beats = 0;
    responses = 0;
    checking = 1'b0;
    beat = 0;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    sym_valid = 1'b0;
    sym_pilot = 1'b0;
    sym_data = 'x;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // Both resets from an unknown start
    repeat (8) @(negedge core_clk);
    checking = 1'b1;
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    axi_write(12'h00C, 32'h0C06_0200);
    axi_read(12'h050);
    stream(260);

    // Core reset alone in traffic
    core_rst_n = 1'b0;
    stream(16);
    core_rst_n = 1'b1;
    axi_read(12'h04C);
    stream(230);

    // AXI reset alone in traffic
    @(negedge axi_clk);
    axi_rst_n = 1'b0;
    stream(16);
    axi_rst_n = 1'b1;
    axi_read(12'h008);
    axi_write(12'h008, 32'd17);
    stream(40);
    repeat (64) @(negedge core_clk);

    $display("%0d cycles checked, %0d with an unknown control output, %0d output beats, %0d AXI responses",
             checked, errors, output_beats, responses);
    if (errors == 0 && output_beats > 0 && responses > 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL");
    end
    $finish;
  end

endmodule

// Self-checking top-level testbench, driven by the vectors in tests/cases
module kearney_sdm_tb;

  localparam int AXI_TIMEOUT = 64;
  localparam int DRAIN_CYCLES = 64;

  // Clocks and resets
  logic core_clk;
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_n;

  // Symbol input and LLR output
  logic         sym_valid;
  logic         sym_pilot;
  logic [255:0] sym_data;
  logic         llr_valid;
  logic         llr_pilot;
  logic [479:0] llr_data;

  // AXI4-Lite
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  // Scan, held off
  logic        scan_en;
  logic [18:0] scan_in;
  logic [18:0] scan_out;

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

  // Queued stream entries and AXI operations
  typedef struct packed {
    logic         valid;
    logic         pilot;
    logic         reset;
    logic         ends_reset;
    logic [31:0]  ordinal;
    logic [255:0] data;
  } stream_entry_t;

  typedef struct packed {
    logic [7:0]  kind;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [7:0]  order;
    logic [7:0]  skew;
    logic [7:0]  delay;
  } axi_op_t;

  stream_entry_t stream_queue[$];
  event          core_released;
  axi_op_t       axi_queue[$];
  logic [31:0]   beat_cycle[$];

  // Expected output beats
  logic [31:0]  expected_ordinal[$];
  logic         expected_pilot[$];
  logic [479:0] expected_data[$];

  // Bench state
  real         period_ns;
  string       test_name;
  longint      cycle;
  longint      cycle_limit;
  int          errors;
  int          error_limit;
  int          mismatches;
  int          outputs_seen;
  longint      first_output_cycle;
  longint      last_output_cycle;
  realtime     first_output_time;
  realtime     last_output_time;
  int          latency;
  int          response_delay;
  int          read_accepted;
  logic        monitor_on;
  logic        core_in_reset;
  logic        axi_in_reset;
  logic        agent_busy;
  int          axi_active;
  int          next_ordinal;
  int          same_cycle_reads;

  // Failure report
  task automatic fail(input string text);
    $display("ERROR at cycle %0d: %s", cycle, text);
    errors++;
    if (errors >= error_limit) begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $finish;
    end
  endtask

  // Clock generation
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.9275;
    end
    core_clk = 1'b0;
    axi_clk = 1'b0;
    #(period_ns / 2.0);
    forever begin
      core_clk = 1'b1;
      axi_clk = 1'b1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
      #(period_ns / 2.0);
      core_clk = 1'b1;
      axi_clk = 1'b0;
      #(period_ns / 2.0);
      core_clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  initial begin
    cycle = 0;
    forever begin
      @(posedge core_clk);
      cycle++;
    end
  end

  // Watchdog
  initial begin
    cycle_limit = 2000;
    forever begin
      @(negedge core_clk);
      if (cycle > cycle_limit) begin
        $display("BENCH FAIL %s: watchdog, no end after %0d cycles", test_name, cycle);
        $finish;
      end
    end
  end

  // The AXI handshakes are decided at the core falling edge just before each
  // AXI rising edge, after a settling step for ready that depends on valid.
  task automatic axi_slot();
    do begin
      @(negedge core_clk);
    end while (axi_clk != 1'b0);
  endtask

  task automatic settle();
    #(period_ns / 16.0);
  endtask

  task automatic axi_idle_inputs();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_awaddr = 12'($urandom);
    s_axi_wdata = $urandom;
    s_axi_wstrb = 4'($urandom);
    s_axi_araddr = 12'($urandom);
  endtask

  // The write response comes a fixed number of AXI cycles after the later of
  // AW and W, the same for every write
  task automatic check_response_delay(input int delay, input logic [11:0] addr);
    if (response_delay < 0) begin
      response_delay = delay;
      $display("write response %0d AXI cycles after the later of AW and W", delay);
    end else if (delay != response_delay) begin
      fail($sformatf("write response to 0x%03h %0d AXI cycles after the later of AW and W, not %0d",
                     addr, delay, response_delay));
    end
  endtask

  // AXI write: order 0 sends AW and W together, 1 sends AW skew cycles ahead, 2 sends W ahead
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int order, input int skew, input int bready_delay, input bit now);
    int  count;
    int  response_seen;
    int  accepted;
    bit  address_done;
    bit  data_done;
    bit  done;
    axi_active++;
    count = 0;
    response_seen = -1;
    accepted = -1;
    address_done = 1'b0;
    data_done = 1'b0;
    done = 1'b0;
    if (!now) begin
      axi_slot();
    end
    while (!done) begin
      s_axi_awvalid = !address_done && (order != 2 || count >= skew);
      s_axi_awaddr = s_axi_awvalid ? addr : 12'($urandom);
      s_axi_wvalid = !data_done && (order != 1 || count >= skew);
      s_axi_wdata = s_axi_wvalid ? data : $urandom;
      s_axi_wstrb = s_axi_wvalid ? strb : 4'($urandom);
      s_axi_bready = bready_delay == 0 || (response_seen >= 0 && count - response_seen >= bready_delay);
      settle();
      if (s_axi_rvalid) begin
        fail($sformatf("RVALID during the write to 0x%03h, with no read", addr));
      end
      if (s_axi_bvalid) begin
        if (!(address_done && data_done)) begin
          fail($sformatf("BVALID before both AW and W of the write to 0x%03h", addr));
        end
        if (response_seen < 0) begin
          response_seen = count;
          check_response_delay(count - accepted, addr);
        end
        if (s_axi_bresp != 2'b00) begin
          fail($sformatf("BRESP %0d on the write to 0x%03h", s_axi_bresp, addr));
        end
        done = s_axi_bready;
      end
      if (s_axi_awvalid && s_axi_awready) begin
        address_done = 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_done = 1'b1;
      end
      if (address_done && data_done && accepted < 0) begin
        accepted = count;
      end
      count++;
      if (count > AXI_TIMEOUT) begin
        $display("BENCH FAIL %s: write to 0x%03h not complete after %0d AXI cycles", test_name, addr, AXI_TIMEOUT);
        $finish;
      end
      if (!done) begin
        axi_slot();
      end
    end
    axi_slot();
    axi_idle_inputs();
    s_axi_bready = 1'b0;
    axi_active--;
  endtask

  // AXI read, compared under a mask
  task automatic axi_read(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                          input int rready_delay, input bit now);
    int          count;
    int          data_seen;
    bit          address_done;
    bit          done;
    logic [31:0] held;
    axi_active++;
    count = 0;
    data_seen = -1;
    address_done = 1'b0;
    done = 1'b0;
    held = '0;
    if (!now) begin
      axi_slot();
    end
    while (!done) begin
      s_axi_arvalid = !address_done;
      s_axi_araddr = s_axi_arvalid ? addr : 12'($urandom);
      s_axi_rready = rready_delay == 0 || (data_seen >= 0 && count - data_seen >= rready_delay);
      settle();
      if (s_axi_bvalid) begin
        fail($sformatf("BVALID during the read of 0x%03h, with no write", addr));
      end
      if (s_axi_rvalid) begin
        if (!address_done) begin
          fail($sformatf("RVALID before AR of the read of 0x%03h", addr));
        end
        if (data_seen < 0) begin
          data_seen = count;
          held = s_axi_rdata;
        end else if (s_axi_rdata != held) begin
          fail($sformatf("RDATA of 0x%03h changed while RVALID waited for RREADY", addr));
        end
        if (s_axi_rresp != 2'b00) begin
          fail($sformatf("RRESP %0d on the read of 0x%03h", s_axi_rresp, addr));
        end
        if (s_axi_rready) begin
          done = 1'b1;
          if ((s_axi_rdata & mask) != (expected & mask)) begin
            fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h",
                           addr, s_axi_rdata, expected, mask));
          end
        end
      end
      if (s_axi_arvalid && s_axi_arready) begin
        address_done = 1'b1;
        read_accepted = count;
      end
      count++;
      if (count > AXI_TIMEOUT) begin
        $display("BENCH FAIL %s: read of 0x%03h not complete after %0d AXI cycles", test_name, addr, AXI_TIMEOUT);
        $finish;
      end
      if (!done) begin
        axi_slot();
      end
    end
    axi_slot();
    axi_idle_inputs();
    s_axi_rready = 1'b0;
    axi_active--;
  endtask

  // A read and a write of one register offered in the same cycle. The read
  // must return the old value when it is accepted no later than the write.
  task automatic axi_read_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                input logic [31:0] old_value, input logic [31:0] new_value);
    int          count;
    int          address_cycle;
    int          data_cycle;
    int          read_cycle;
    bit          write_done;
    bit          read_done;
    logic [31:0] wanted;
    axi_active++;
    count = 0;
    address_cycle = -1;
    data_cycle = -1;
    read_cycle = -1;
    write_done = 1'b0;
    read_done = 1'b0;
    axi_slot();
    while (!(write_done && read_done)) begin
      s_axi_awvalid = address_cycle < 0;
      s_axi_awaddr = addr;
      s_axi_wvalid = data_cycle < 0;
      s_axi_wdata = data;
      s_axi_wstrb = strb;
      s_axi_arvalid = read_cycle < 0;
      s_axi_araddr = addr;
      s_axi_bready = 1'b1;
      s_axi_rready = 1'b1;
      settle();
      if (s_axi_bvalid) begin
        write_done = 1'b1;
        if (s_axi_bresp != 2'b00) begin
          fail($sformatf("BRESP %0d on the write to 0x%03h", s_axi_bresp, addr));
        end
      end
      if (s_axi_rvalid && !read_done) begin
        read_done = 1'b1;
        if (read_cycle < 0) begin
          fail($sformatf("RVALID before AR of the read of 0x%03h", addr));
        end
        wanted = (address_cycle >= 0 && data_cycle >= 0 && read_cycle > address_cycle && read_cycle > data_cycle)
                 ? new_value : old_value;
        if (read_cycle == address_cycle && read_cycle == data_cycle) begin
          same_cycle_reads++;
        end
        $display("read and write of 0x%03h: AW at %0d, W at %0d, AR at %0d, read 0x%08h",
                 addr, address_cycle, data_cycle, read_cycle, s_axi_rdata);
        if (s_axi_rdata != wanted) begin
          fail($sformatf("read of 0x%03h beside its write gave 0x%08h, expected 0x%08h",
                         addr, s_axi_rdata, wanted));
        end
        if (s_axi_rresp != 2'b00) begin
          fail($sformatf("RRESP %0d on the read of 0x%03h", s_axi_rresp, addr));
        end
      end
      if (s_axi_awvalid && s_axi_awready) begin
        address_cycle = count;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_cycle = count;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        read_cycle = count;
      end
      count++;
      if (count > AXI_TIMEOUT) begin
        $display("BENCH FAIL %s: read and write of 0x%03h not complete", test_name, addr);
        $finish;
      end
      if (!(write_done && read_done)) begin
        axi_slot();
      end
    end
    axi_slot();
    axi_idle_inputs();
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    axi_active--;
  endtask

  // AXI reset alone, then a read in the first AXI cycle after it ends. With
  // pending set, a write and a read are left waiting for BREADY and RREADY, and
  // the reset must drop both responses.
  task automatic axi_reset(input int cycles, input logic [11:0] addr, input logic [31:0] expected,
                           input logic [31:0] mask, input bit pending, input logic [11:0] pending_addr,
                           input logic [31:0] pending_data);
    int count;
    bit address_done;
    bit data_done;
    bit read_done;
    address_done = 1'b0;
    data_done = 1'b0;
    read_done = 1'b0;
    axi_active++;
    axi_slot();
    if (pending) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = pending_addr;
      s_axi_wvalid = 1'b1;
      s_axi_wdata = pending_data;
      s_axi_wstrb = 4'hf;
      s_axi_arvalid = 1'b1;
      s_axi_araddr = pending_addr;
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      count = 0;
      settle();
      while (!(s_axi_bvalid && s_axi_rvalid)) begin
        address_done = address_done || (s_axi_awvalid && s_axi_awready);
        data_done = data_done || (s_axi_wvalid && s_axi_wready);
        read_done = read_done || (s_axi_arvalid && s_axi_arready);
        count++;
        if (count > AXI_TIMEOUT) begin
          $display("BENCH FAIL %s: no responses to hold across the AXI reset", test_name);
          $finish;
        end
        axi_slot();
        s_axi_awvalid = !address_done;
        s_axi_wvalid = !data_done;
        s_axi_arvalid = !read_done;
        settle();
      end
    end
    axi_idle_inputs();
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    axi_rst_n = 1'b0;
    axi_in_reset = 1'b1;
    for (int i = 0; i < cycles; i++) begin
      axi_slot();
      settle();
      if (i >= 3 && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
        fail("an AXI ready is high during the AXI reset");
      end
      if (i >= 3 && (s_axi_bvalid || s_axi_rvalid)) begin
        fail("BVALID or RVALID is high during the AXI reset");
      end
    end
    axi_slot();
    axi_rst_n = 1'b1;
    axi_in_reset = 1'b0;
    axi_active--;
    axi_read(addr, expected, mask, 0, 1'b1);
    if (read_accepted != 2) begin
      fail($sformatf("the first read after the AXI reset was taken at AXI edge %0d after the release, not the third",
                     read_accepted + 1));
    end
  endtask

  // Stream driver, one entry per core cycle, random idle content. It also
  // drives the core reset, and releases it only on a falling edge before an
  // AXI rising edge, so that an AXI access can start in the first cycle after.
  initial begin
    sym_valid = 1'b0;
    sym_pilot = 1'b0;
    sym_data = '0;
    forever begin
      @(negedge core_clk);
      if (stream_queue.size() != 0 && !(stream_queue[0].ends_reset && axi_clk)) begin
        stream_entry_t entry;
        entry = stream_queue.pop_front();
        sym_valid = entry.valid;
        if (entry.valid) begin
          sym_pilot = entry.pilot;
          sym_data = entry.data;
          if (entry.ordinal != 32'hffff_ffff) begin
            beat_cycle.push_back(32'(cycle + 1));
          end
        end else begin
          sym_pilot = 1'($urandom);
          sym_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        end
        if (entry.ends_reset) begin
          core_rst_n = 1'b1;
          core_in_reset = 1'b0;
          ->core_released;
        end else if (entry.reset) begin
          core_rst_n = 1'b0;
        end
      end else begin
        sym_valid = 1'b0;
        sym_pilot = 1'($urandom);
        sym_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  // Output monitor
  function automatic string llr_difference(input logic [479:0] expected, input logic [479:0] seen);
    string text;
    int    shown;
    text = "";
    shown = 0;
    for (int symbol = 0; symbol < 16; symbol++) begin
      for (int k = 0; k < 6; k++) begin
        logic signed [4:0] want;
        logic signed [4:0] got;
        want = expected[30 * symbol + 5 * k +: 5];
        got = seen[30 * symbol + 5 * k +: 5];
        if (want != got && shown < 8) begin
          text = {text, $sformatf(" symbol %0d llr %0d expected %0d got %0d;", symbol, k, want, got)};
          shown++;
        end
      end
    end
    return text;
  endfunction

  initial begin
    outputs_seen = 0;
    mismatches = 0;
    latency = -1;
    first_output_cycle = -1;
    last_output_cycle = -1;
    forever begin
      @(negedge core_clk);
      if (monitor_on && core_in_reset && cycle > 0 && llr_valid) begin
        fail("llr_valid is high during the core reset");
      end else if (monitor_on && llr_valid) begin
        if (expected_ordinal.size() == 0) begin
          fail($sformatf("output beat %0d was not expected", outputs_seen));
        end else begin
          logic [31:0]  ordinal;
          logic         pilot;
          logic [479:0] data;
          int           this_latency;
          ordinal = expected_ordinal.pop_front();
          pilot = expected_pilot.pop_front();
          data = expected_data.pop_front();
          if (ordinal >= beat_cycle.size()) begin
            fail($sformatf("output beat %0d came before input beat %0d that should cause it", outputs_seen, ordinal));
          end else begin
            this_latency = int'(cycle - beat_cycle[ordinal]);
            if (latency < 0) begin
              latency = this_latency;
              $display("latency from symbol input to LLR output: %0d cycles", latency);
            end else if (this_latency != latency) begin
              fail($sformatf("output beat %0d came %0d cycles after input beat %0d, not %0d",
                             outputs_seen, this_latency, ordinal, latency));
            end
          end
          if (llr_pilot != pilot || llr_data != data) begin
            mismatches++;
            fail($sformatf("output beat %0d (input beat %0d): llr_pilot %0d expected %0d;%s",
                           outputs_seen, ordinal, llr_pilot, pilot, llr_difference(data, llr_data)));
          end
        end
        if (first_output_cycle < 0) begin
          first_output_cycle = cycle;
          first_output_time = $realtime;
        end
        last_output_cycle = cycle;
        last_output_time = $realtime;
        outputs_seen++;
      end
    end
  end

  // Idle AXI checks: no response without a request, nothing accepted in reset
  initial begin
    forever begin
      axi_slot();
      settle();
      if (axi_active == 0 && !axi_in_reset && monitor_on) begin
        if (s_axi_bvalid || s_axi_rvalid) begin
          fail("BVALID or RVALID without a request");
        end
      end
    end
  end

  // Non-blocking AXI operations, run beside the stream
  initial begin
    agent_busy = 1'b0;
    forever begin
      axi_slot();
      if (axi_queue.size() != 0) begin
        axi_op_t op;
        agent_busy = 1'b1;
        op = axi_queue.pop_front();
        case (op.kind)
          "w": axi_write(op.addr, op.data, op.strb, int'(op.order), int'(op.skew), int'(op.delay), 1'b1);
          "r": axi_read(op.addr, op.expected, op.mask, int'(op.delay), 1'b1);
          "a": axi_reset(int'(op.skew), op.addr, op.expected, op.mask, 1'b0, '0, '0);
          "c": begin
            @(core_released);
            axi_read(op.addr, op.expected, op.mask, 0, 1'b1);
          end
          default: fail($sformatf("unknown queued AXI operation %0d", op.kind));
        endcase
        agent_busy = 1'b0;
      end
    end
  end

  // Waits of the command reader
  task automatic wait_stream();
    while (stream_queue.size() != 0) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_agent();
    while (axi_queue.size() != 0 || agent_busy) begin
      @(negedge core_clk);
    end
  endtask

  task automatic push_idle(input int count);
    stream_entry_t entry;
    entry = '0;
    for (int i = 0; i < count; i++) begin
      stream_queue.push_back(entry);
    end
  endtask

  // Core reset alone. Random beats are offered while it is held and in the
  // first two cycles after it ends, and must all be dropped, since the first
  // beat after a reset is taken at the third edge that samples it high. A
  // status read is made during the reset and another in the first AXI cycle
  // after it ends. With edge_read set, a first read is accepted at the third
  // edge that samples the reset low, where the reset acts, so it still returns
  // the value from before the reset.
  function automatic stream_entry_t random_beat(input bit reset, input bit ends_reset);
    stream_entry_t entry;
    entry.valid = 1'b1;
    entry.pilot = 1'($urandom);
    entry.reset = reset;
    entry.ends_reset = ends_reset;
    entry.ordinal = 32'hffff_ffff;
    entry.data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    return entry;
  endfunction

  task automatic core_reset(input int cycles, input logic [11:0] during_addr, input logic [31:0] during_expected,
                            input logic [31:0] during_mask, input logic [11:0] after_addr,
                            input logic [31:0] after_expected, input logic [31:0] after_mask,
                            input bit edge_read, input logic [11:0] edge_addr, input logic [31:0] edge_expected);
    stream_entry_t entry;
    axi_op_t       op;
    wait_stream();
    wait_agent();
    if (edge_read) begin
      // The first edge that samples the reset low is an AXI edge, so the third is one too
      axi_slot();
      core_rst_n = 1'b0;
      axi_read(edge_addr, edge_expected, '1, 0, 1'b0);
      if (read_accepted != 0) begin
        fail($sformatf("the read of 0x%03h was not accepted at the third edge of the core reset", edge_addr));
      end
    end
    entry = '0;
    entry.reset = 1'b1;
    for (int i = 0; i < cycles; i++) begin
      stream_queue.push_back(i < 4 ? entry : random_beat(1'b1, 1'b0));
    end
    op = '0;
    op.kind = "c";
    op.addr = after_addr;
    op.expected = after_expected;
    op.mask = after_mask;
    axi_queue.push_back(op);
    stream_queue.push_back(random_beat(1'b0, 1'b1));
    stream_queue.push_back(random_beat(1'b0, 1'b0));
    repeat (6) @(negedge core_clk);
    core_in_reset = 1'b1;
    axi_read(during_addr, during_expected, during_mask, 0, 1'b0);
  endtask

  // Short core reset right behind the last beat, while that beat is still in the front end.
  // The stream must hold no beat that has yet to leave as LLRs, and no status is read.
  task automatic core_pulse(input int cycles);
    stream_entry_t entry;
    entry = '0;
    entry.reset = 1'b1;
    for (int i = 0; i < cycles; i++) begin
      stream_queue.push_back(entry);
    end
    stream_queue.push_back(random_beat(1'b0, 1'b1));
    stream_queue.push_back(random_beat(1'b0, 1'b0));
  endtask

  // Vector files
  task automatic load_expected(input string path);
    int           file;
    int           count;
    string        line;
    logic [31:0]  ordinal;
    logic [31:0]  pilot;
    logic [479:0] data;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL %s: cannot open %s", test_name, path);
      $finish;
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line.substr(0, 0) == "#") begin
        continue;
      end
      count = $sscanf(line, "%d %d %h", ordinal, pilot, data);
      if (count != 3) begin
        $display("BENCH FAIL %s: bad line in %s: %s", test_name, path, line);
        $finish;
      end
      expected_ordinal.push_back(ordinal);
      expected_pilot.push_back(pilot[0]);
      expected_data.push_back(data);
    end
    $fclose(file);
  endtask

  task automatic run_commands(input string path);
    int            file;
    int            count;
    int            number;
    string         line;
    string         op;
    logic [31:0]   values[10];
    logic [255:0]  beat_data;
    stream_entry_t entry;
    axi_op_t       queued;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL %s: cannot open %s", test_name, path);
      $finish;
    end
    number = 0;
    while ($fgets(line, file) != 0) begin
      number++;
      if (line.len() < 2 || line.substr(0, 0) == "#") begin
        continue;
      end
      for (int i = 0; i < 10; i++) begin
        values[i] = '0;
      end
      op = line.substr(0, 0);
      case (op)
        "B": begin
          count = $sscanf(line.substr(2, line.len() - 1), "%d %h", values[0], beat_data);
          if (count != 2) begin
            $display("BENCH FAIL %s: bad beat in %s line %0d", test_name, path, number);
            $finish;
          end
          entry = '0;
          entry.data = beat_data;
          entry.valid = 1'b1;
          entry.pilot = values[0][0];
          entry.ordinal = next_ordinal;
          next_ordinal++;
          stream_queue.push_back(entry);
          // Keep the reader near the driver, so that queued AXI work starts on time
          while (stream_queue.size() > 4) begin
            @(negedge core_clk);
          end
        end
        "I": begin
          count = $sscanf(line.substr(2, line.len() - 1), "%d", values[0]);
          push_idle(int'(values[0]));
        end
        "T": begin
          count = $sscanf(line.substr(2, line.len() - 1), "%d", values[0]);
          cycle_limit = cycle + longint'(values[0]) * 5 / 4 + 2000;
        end
        "K": begin
          count = $sscanf(line.substr(2, line.len() - 1), "%d", values[0]);
          core_pulse(int'(values[0]));
        end
        "W", "R", "X", "A", "C", "S", "Q", "F", "E": begin
          count = $sscanf(line.substr(2, line.len() - 1), "%h %h %h %h %h %h %h %h %h", values[0], values[1], values[2],
                          values[3], values[4], values[5], values[6], values[7], values[8]);
          wait_stream();
          wait_agent();
          case (op)
            "W": axi_write(values[0][11:0], values[1], values[2][3:0], int'(values[3]), int'(values[4]), int'(values[5]), 1'b0);
            "R": axi_read(values[0][11:0], values[1], values[2], int'(values[3]), 1'b0);
            "X": axi_read_write(values[0][11:0], values[1], values[2][3:0], values[3], values[4]);
            "A": axi_reset(int'(values[0]), values[1][11:0], values[2], values[3], values[4][0], values[5][11:0], values[6]);
            "C": core_reset(int'(values[0]), values[1][11:0], values[2], values[3], values[4][11:0], values[5], values[6],
                            count == 9, values[7][11:0], values[8]);
            "S": begin
              if (outputs_seen != int'(values[0])) begin
                fail($sformatf("%0d output beats so far, expected %0d (line %0d)", outputs_seen, values[0], number));
              end
            end
            "F": begin
              if (outputs_seen < 2) begin
                fail("too few output beats to measure throughput");
              end else begin
                $display("FIGURE symbols_per_cycle %0.3f",
                         16.0 * real'(outputs_seen) / real'(last_output_cycle - first_output_cycle + 1));
                $display("FIGURE steady_from_ns %0.3f", first_output_time);
                $display("FIGURE steady_to_ns %0.3f", last_output_time);
              end
            end
            "E": begin
              repeat (DRAIN_CYCLES) @(negedge core_clk);
              if (expected_ordinal.size() != 0) begin
                fail($sformatf("%0d expected output beats never came", expected_ordinal.size()));
              end
            end
            default: begin
            end
          endcase
        end
        "w", "r", "a": begin
          count = $sscanf(line.substr(2, line.len() - 1), "%h %h %h %h %h %h", values[0], values[1], values[2],
                          values[3], values[4], values[5]);
          wait_stream();
          queued = '0;
          queued.kind = 8'(op.getc(0));
          case (op)
            "w": begin
              queued.addr = values[0][11:0];
              queued.data = values[1];
              queued.strb = values[2][3:0];
              queued.order = values[3][7:0];
              queued.skew = values[4][7:0];
              queued.delay = values[5][7:0];
            end
            "r": begin
              queued.addr = values[0][11:0];
              queued.expected = values[1];
              queued.mask = values[2];
              queued.delay = values[3][7:0];
            end
            default: begin
              queued.skew = values[0][7:0];
              queued.addr = values[1][11:0];
              queued.expected = values[2];
              queued.mask = values[3];
            end
          endcase
          axi_queue.push_back(queued);
        end
        default: begin
          $display("BENCH FAIL %s: unknown command in %s line %0d: %s", test_name, path, number, line);
          $finish;
        end
      endcase
    end
    $fclose(file);
    wait_stream();
    wait_agent();
  endtask

  // Main sequence
  initial begin
    errors = 0;
    if (!$value$plusargs("errors=%d", error_limit)) begin
      error_limit = 6;
    end
    next_ordinal = 0;
    same_cycle_reads = 0;
    response_delay = -1;
    monitor_on = 1'b0;
    core_in_reset = 1'b1;
    axi_in_reset = 1'b1;
    axi_active = 0;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    axi_idle_inputs();
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    load_expected({"tests/cases/", test_name, ".expect"});

    repeat (12) @(negedge core_clk);
    axi_slot();
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    axi_in_reset = 1'b0;
    repeat (4) @(negedge core_clk);
    core_in_reset = 1'b0;
    monitor_on = 1'b1;
    repeat (4) @(negedge core_clk);

    run_commands({"tests/cases/", test_name, ".stim"});

    if (same_cycle_reads != 0) begin
      $display("%0d reads were accepted in the cycle of a write to the same register", same_cycle_reads);
    end
    $display("%s: %0d output beats compared, %0d mismatched, %0d cycles", test_name, outputs_seen, mismatches, cycle);
    if (errors != 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

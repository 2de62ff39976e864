// Estimator loop latency around the top-level testbench
module loop_latency;

  localparam int PARTITIONS = 4;

  // The top-level testbench drives the stream and checks the LLRs
  kearney_sdm_tb bench ();

  typedef struct packed {
    int     index;
    logic   parity;
    longint closing_edge;
  } interval_t;

  // Partition signals
  logic [PARTITIONS-1:0] input_valid;
  logic [PARTITIONS-1:0] beat_last;
  logic [PARTITIONS-1:0] beat_parity;
  logic [63:0]           input_data [PARTITIONS];
  logic [PARTITIONS-1:0] thr_valid;
  logic [PARTITIONS-1:0] thr_parity;
  logic [15:0]           thr_energy [PARTITIONS];
  logic [15:0]           threshold [PARTITIONS][2];

`define LOOP_PARTITION(q) \
  assign input_valid[q] = bench.dut.u_partition_``q``.input_valid; \
  assign beat_last[q] = bench.dut.u_partition_``q``.beat_last; \
  assign beat_parity[q] = bench.dut.u_partition_``q``.beat_parity; \
  assign input_data[q] = bench.dut.u_partition_``q``.input_data; \
  assign thr_valid[q] = bench.dut.u_partition_``q``.thr_valid; \
  assign thr_parity[q] = bench.dut.u_partition_``q``.thr_parity; \
  assign thr_energy[q] = bench.dut.u_partition_``q``.thr_energy; \
  assign threshold[q][0] = bench.dut.u_partition_``q``.g_threshold[0].threshold_value; \
  assign threshold[q][1] = bench.dut.u_partition_``q``.g_threshold[1].threshold_value;

  `LOOP_PARTITION(0)
  `LOOP_PARTITION(1)
  `LOOP_PARTITION(2)
  `LOOP_PARTITION(3)

`undef LOOP_PARTITION

  // Monitor state
  longint       edge_count;
  longint       pins_edge;
  logic [255:0] pins_data;
  interval_t    waiting [PARTITIONS][$];
  int           closed [PARTITIONS];
  logic         load_due [PARTITIONS][2];
  logic [15:0]  load_value [PARTITIONS][2];
  logic [15:0]  held [PARTITIONS][2];
  longint       closing_edge [int];
  longint       latest_load [int];
  int           loads [int];
  int           measured;
  int           errors;

  initial begin
    edge_count = 0;
    pins_edge = -1;
    measured = 0;
    errors = 0;
    for (int q = 0; q < PARTITIONS; q++) begin
      closed[q] = 0;
      load_due[q][0] = 1'b0;
      load_due[q][1] = 1'b0;
    end
  end

  task automatic loop_error(input string text);
    $display("LOOP ERROR at edge %0d: %s", edge_count, text);
    errors++;
  endtask

  // Pins, as the rising edge samples them; the bench changes them on falling edges
  always @(posedge bench.core_clk) begin
    edge_count++;
    if (bench.dut.sym_valid) begin
      pins_edge = edge_count;
      pins_data = bench.dut.sym_data;
    end
  end

  // An update goes to the oldest interval still waiting in its partition, which must have the
  // update's parity
  task automatic take_update(input int q, input int parity, input longint load_edge);
    interval_t interval;
    int        index;
    if (waiting[q].size() == 0) begin
      loop_error($sformatf("partition %0d loaded threshold %0d with no interval waiting", q, parity));
      return;
    end
    interval = waiting[q].pop_front();
    index = interval.index;
    if (int'(interval.parity) != parity) begin
      loop_error($sformatf("partition %0d loaded threshold %0d for interval %0d of parity %0d",
                           q, parity, index, interval.parity));
    end
    if (!closing_edge.exists(index)) begin
      closing_edge[index] = interval.closing_edge;
      latest_load[index] = load_edge;
      loads[index] = 0;
    end else if (closing_edge[index] != interval.closing_edge) begin
      loop_error($sformatf("interval %0d closed at edge %0d in partition %0d and at edge %0d before",
                           index, interval.closing_edge, q, closing_edge[index]));
    end
    if (load_edge > latest_load[index]) begin
      latest_load[index] = load_edge;
    end
    loads[index]++;
    if (loads[index] == PARTITIONS) begin
      $display("LOOP interval %0d cycles %0d", index, latest_load[index] - closing_edge[index]);
      measured++;
    end
  endtask

  // Registers, in the middle of each cycle
  always @(negedge bench.core_clk) begin
    if (!bench.dut.core_reset_n) begin
      for (int q = 0; q < PARTITIONS; q++) begin
        while (waiting[q].size() != 0) begin
          interval_t interval;
          interval = waiting[q].pop_front();
          $display("LOOP interval %0d cut by a core reset in partition %0d", interval.index, q);
        end
        for (int p = 0; p < 2; p++) begin
          load_due[q][p] = 1'b0;
          held[q][p] = threshold[q][p];
        end
      end
    end else begin
      for (int q = 0; q < PARTITIONS; q++) begin
        // Loads at the last edge
        for (int p = 0; p < 2; p++) begin
          if (load_due[q][p]) begin
            if (threshold[q][p] != load_value[q][p]) begin
              loop_error($sformatf("partition %0d threshold %0d holds %0d, not the %0d sent",
                                   q, p, threshold[q][p], load_value[q][p]));
            end
            take_update(q, p, edge_count);
          end else if (threshold[q][p] != held[q][p]) begin
            loop_error($sformatf("partition %0d threshold %0d changed without an update", q, p));
          end
          held[q][p] = threshold[q][p];
        end

        // Beat taken at the last edge
        if (input_valid[q]) begin
          if (pins_edge != edge_count) begin
            loop_error($sformatf("partition %0d took a beat that was not at the pins", q));
          end else if (input_data[q] != pins_data[64*q +: 64]) begin
            loop_error($sformatf("partition %0d took data other than the pins'", q));
          end
          if (beat_last[q]) begin
            waiting[q].push_back('{index: closed[q], parity: beat_parity[q], closing_edge: edge_count});
            closed[q]++;
          end
        end

        // Loads at the next edge
        for (int p = 0; p < 2; p++) begin
          load_due[q][p] = thr_valid[q] && int'(thr_parity[q]) == p;
          load_value[q][p] = thr_energy[q];
        end
      end
    end
  end

  // Intervals without a complete update when the bench ends
  final begin
    for (int q = 0; q < PARTITIONS; q++) begin
      foreach (waiting[q][i]) begin
        $display("LOOP interval %0d open after %0d cycles in partition %0d",
                 waiting[q][i].index, edge_count - waiting[q][i].closing_edge, q);
      end
    end
    $display("LOOP measured %0d errors %0d", measured, errors);
  end

endmodule

// Slip metrics of the aligned pilot of each polarization. The received pilot is held and compared
// with the known pilot point turned by each of the four quarter turns, one turn a cycle, so that
// one squarer per dimension and polarization serves all four metrics. The metrics are complete
// seven cycles after the pilot beat, before the shortest interval can close.
module sdm_pilot_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pilot_start,
  input  logic [15:0] symbol_x,
  input  logic [15:0] symbol_y,
  input  logic [15:0] cfg_pilot_x,
  input  logic [15:0] cfg_pilot_y,
  input  logic [3:0]  cfg_pilot_shift,
  output logic [19:0] metrics_x,
  output logic [19:0] metrics_y
);

  logic               unit_clk;
  logic               turn_active;
  logic [1:0]         turn;
  logic               difference_valid;
  logic [1:0]         difference_turn;
  logic               square_valid;
  logic [1:0]         square_turn;

  logic [15:0]        held_x;
  logic [15:0]        held_y;
  logic [15:0]        point_x;
  logic [15:0]        point_y;
  logic [3:0]         shift;
  logic signed [8:0]  difference_x_in_phase;
  logic signed [8:0]  difference_x_quadrature;
  logic signed [8:0]  difference_y_in_phase;
  logic signed [8:0]  difference_y_quadrature;
  logic [16:0]        squares_next [4];
  logic [16:0]        square_x_in_phase;
  logic [16:0]        square_x_quadrature;
  logic [16:0]        square_y_in_phase;
  logic [16:0]        square_y_quadrature;

  logic signed [8:0]  reference_x_in_phase;
  logic signed [8:0]  reference_x_quadrature;
  logic signed [8:0]  reference_y_in_phase;
  logic signed [8:0]  reference_y_quadrature;
  logic [4:0]         metric_x;
  logic [4:0]         metric_y;

  // Turn sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_active <= 1'b0;
      turn <= 2'd0;
      difference_valid <= 1'b0;
      square_valid <= 1'b0;
    end else begin
      if (pilot_start) begin
        turn_active <= 1'b1;
        turn <= 2'd0;
      end else if (turn_active) begin
        turn_active <= turn != 2'd3;
        turn <= turn + 2'd1;
      end
      difference_valid <= turn_active;
      square_valid <= difference_valid;
    end
  end

  always_ff @(posedge clk) begin
    difference_turn <= turn;
    square_turn <= difference_turn;
  end

  // Pilot points turned by j^turn
  function automatic logic [17:0] turned_pilot(input logic [15:0] pilot,
                                               input logic [1:0] quarter_turns);
    logic signed [8:0] in_phase;
    logic signed [8:0] quadrature;
    in_phase = 9'($signed(pilot[7:0]));
    quadrature = 9'($signed(pilot[15:8]));
    case (quarter_turns)
      2'd0: turned_pilot = {quadrature, in_phase};
      2'd1: turned_pilot = {in_phase, -quadrature};
      2'd2: turned_pilot = {-quadrature, -in_phase};
      default: turned_pilot = {-in_phase, quadrature};
    endcase
  endfunction

  assign {reference_x_quadrature, reference_x_in_phase} = turned_pilot(point_x, turn);
  assign {reference_y_quadrature, reference_y_in_phase} = turned_pilot(point_y, turn);

  sdm_clock_gate u_unit_gate (
    .clk(clk),
    .enable(pilot_start || turn_active || difference_valid || square_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(unit_clk)
  );

  // Received pilots, with the pilot points and shift of the pilot beat
  always_ff @(posedge unit_clk) begin
    if (pilot_start) begin
      held_x <= symbol_x;
      held_y <= symbol_y;
      point_x <= cfg_pilot_x;
      point_y <= cfg_pilot_y;
      shift <= cfg_pilot_shift;
    end
  end

  // Differences; both operands lie in -128..128, so nine bits hold the result
  always_ff @(posedge unit_clk) begin
    difference_x_in_phase <= 9'($signed(held_x[7:0]) - reference_x_in_phase);
    difference_x_quadrature <= 9'($signed(held_x[15:8]) - reference_x_quadrature);
    difference_y_in_phase <= 9'($signed(held_y[7:0]) - reference_y_in_phase);
    difference_y_quadrature <= 9'($signed(held_y[15:8]) - reference_y_quadrature);
  end

  // Squares of the magnitudes, with the increment of a negation folded into the squarer
  for (genvar d = 0; d < 4; d++) begin : g_square
    logic signed [8:0] difference;
    logic [18:0]       rows [6];
    logic [18:0]       sum;
    logic [18:0]       carry;

    always_comb begin
      case (d)
        0: difference = difference_x_in_phase;
        1: difference = difference_x_quadrature;
        2: difference = difference_y_in_phase;
        default: difference = difference_y_quadrature;
      endcase
    end

    sdm_squarer #(
      .WIDTH(9)
    ) u_squarer (
      .value(difference ^ {9{difference[8]}}),
      .increment(difference[8]),
      .rows(rows)
    );

    sdm_carry_save #(
      .WIDTH(19),
      .ROWS(6)
    ) u_carry_save (
      .rows(rows),
      .sum(sum),
      .carry(carry)
    );

    assign squares_next[d] = 17'(sum + carry);
  end

  always_ff @(posedge unit_clk) begin
    square_x_in_phase <= squares_next[0];
    square_x_quadrature <= squares_next[1];
    square_y_in_phase <= squares_next[2];
    square_y_quadrature <= squares_next[3];
  end

  // Scaled and saturated distances
  function automatic logic [4:0] metric(input logic [16:0] square_in_phase,
                                        input logic [16:0] square_quadrature,
                                        input logic [3:0] amount);
    logic [17:0] distance;
    distance = (18'(square_in_phase) + 18'(square_quadrature)) >> amount;
    metric = distance > 18'd31 ? 5'd31 : distance[4:0];
  endfunction

  assign metric_x = metric(square_x_in_phase, square_x_quadrature, shift);
  assign metric_y = metric(square_y_in_phase, square_y_quadrature, shift);

  // One register field per turn; an indexed part-select here came out of Yosys with a
  // negative base, which the mutant and gate-level simulations read differently.
  for (genvar t = 0; t < 4; t++) begin : g_metric
    always_ff @(posedge unit_clk) begin
      if (square_valid && square_turn == 2'(t)) begin
        metrics_x[5*t +: 5] <= metric_x;
        metrics_y[5*t +: 5] <= metric_y;
      end
    end
  end

endmodule

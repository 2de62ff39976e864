// Nearest 64QAM level of one dimension
module sdm_slicer
  import sdm_pkg::*;
(
  input  logic signed [7:0]      value,
  input  logic [4:0]             grid_one,
  input  logic [6:0]             grid_three,
  output logic [LEVEL_BITS-1:0]  level
);

  logic signed [9:0] value_wide;
  logic signed [9:0] step_2;
  logic signed [9:0] step_4;
  logic signed [9:0] step_6;
  logic [7:1]        above;

  assign value_wide = 10'(value);
  assign step_2 = 10'({grid_one, 1'b0});
  assign step_4 = 10'({grid_one, 2'b0});
  assign step_6 = 10'({grid_three, 1'b0});

  // Thresholds (2m - 8) H, ties go up
  assign above[1] = value_wide >= -step_6;
  assign above[2] = value_wide >= -step_4;
  assign above[3] = value_wide >= -step_2;
  assign above[4] = !value[7];
  assign above[5] = value_wide >= step_2;
  assign above[6] = value_wide >= step_4;
  assign above[7] = value_wide >= step_6;

  // Thermometer to index
  assign level[2] = above[4];
  assign level[1] = above[4] ? above[6] : above[2];
  assign level[0] = above[4] ? (above[6] ? above[7] : above[5]) : (above[2] ? above[3] : above[1]);

endmodule

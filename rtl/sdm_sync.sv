// Reset synchronizer, two flops on the destination clock
module sdm_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic first_stage;
  logic second_stage;

  // No scan flop of the kit has an asynchronous reset, so the raw level is sampled like any
  // other asynchronous input and both assertion and release take two clock edges.
  always_ff @(posedge clk) begin
    first_stage <= reset_in_n;
    second_stage <= first_stage;
  end

  assign reset_out_n = second_stage;

endmodule

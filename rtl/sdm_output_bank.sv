// LLR output registers along the north edge
module sdm_output_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         valid_in,
  input  logic         pilot_in,
  input  logic [479:0] data_in,
  output logic         llr_valid,
  output logic         llr_pilot,
  output logic [479:0] llr_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
      llr_pilot <= 1'b0;
    end else begin
      llr_valid <= valid_in;
      llr_pilot <= pilot_in;
    end
  end

  always_ff @(posedge clk) begin
    llr_data <= data_in;
  end

endmodule

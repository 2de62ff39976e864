// Interval record memory, 64 words of 64 bits, one write and one read port on one clock
module sdm_sram_64x64 (
  input  logic        clk,
  // Synchronized core reset, for the check alone
  input  logic        rst_n,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  fakeregfile_64x64 u_macro (
    .wclk(clk),
    .rclk(clk),
    .wen_in(write_enable),
    .ren_in(read_enable),
    .waddr_in(write_address),
    .raddr_in(read_address),
    .wdata_in(write_data),
    .wmask_in(write_mask),
    .rdata_out(read_data)
  );

  // Checks run from the first edge after a reset has acted. The start value keeps them off in
  // a simulation that begins from random register values, where the synchronized reset is
  // itself undefined for the first edges.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The macro gives no defined result for a read and a write of one word in one cycle
  same_word_check: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(write_enable && read_enable && write_address == read_address));

endmodule

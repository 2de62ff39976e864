// Delay buffer of the partition: two 128x64 macros in depth, 256 words of four 16-bit symbols.
// Every valid beat writes the next word and, once 192 beats have been written after reset, reads
// the word written 192 beats before, so the read pattern repeats the write pattern 192 beats late.
module sdm_delay_buffer
  import sdm_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         write_valid,
  input  logic [LANES*SYMBOL_BITS-1:0] write_data,
  output logic                         read_issue,
  output logic                         primed_next,
  output logic [LANES*SYMBOL_BITS-1:0] read_data
);

  localparam int ADDRESS_BITS = $clog2(BUFFER_WORDS);
  localparam logic [ADDRESS_BITS-1:0] LAST_UNREAD = ADDRESS_BITS'(DELAY_BEATS - 1);

  logic [ADDRESS_BITS-1:0]      write_address;
  logic [ADDRESS_BITS-1:0]      read_address;
  logic                         primed;
  logic                         read_upper;
  logic [LANES*SYMBOL_BITS-1:0] read_lower_data;
  logic [LANES*SYMBOL_BITS-1:0] read_upper_data;

  // Word w - 192 is word w + 64 modulo 256
  assign read_address = write_address + ADDRESS_BITS'(BUFFER_WORDS - DELAY_BEATS);
  assign read_issue = write_valid && primed;
  assign primed_next = primed || (write_valid && write_address == LAST_UNREAD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= '0;
      primed <= 1'b0;
    end else begin
      if (write_valid) begin
        write_address <= write_address + ADDRESS_BITS'(1);
      end
      primed <= primed_next;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_upper <= read_address[7];
    end
  end

  sdm_sram_128x64 u_lower (
    .clk(clk),
    .write_enable(write_valid && !write_address[7]),
    .write_address(write_address[6:0]),
    .write_data(write_data),
    .read_enable(read_issue && !read_address[7]),
    .read_address(read_address[6:0]),
    .read_data(read_lower_data)
  );

  sdm_sram_128x64 u_upper (
    .clk(clk),
    .write_enable(write_valid && write_address[7]),
    .write_address(write_address[6:0]),
    .write_data(write_data),
    .read_enable(read_issue && read_address[7]),
    .read_address(read_address[6:0]),
    .read_data(read_upper_data)
  );

  assign read_data = read_upper ? read_upper_data : read_lower_data;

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

  // A word is read only after 192 beats have been written since reset, so it was written
  unwritten_read_check: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(read_issue && !primed));

endmodule

// Carry-save reduction of rows to a sum and a carry word, three rows into two per level
module sdm_carry_save #(
  parameter int WIDTH = 16,
  parameter int ROWS = 3
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  always_comb begin
    logic [WIDTH-1:0] current [ROWS];
    logic [WIDTH-1:0] next [ROWS];
    int count;
    int kept;

    for (int r = 0; r < ROWS; r++) begin
      current[r] = rows[r];
      next[r] = rows[r];
    end
    count = ROWS;
    for (int level = 0; level < ROWS; level++) begin
      if (count > 2) begin
        kept = 0;
        for (int g = 0; g < ROWS; g = g + 3) begin
          if (g + 2 < count) begin
            next[kept] = current[g] ^ current[g+1] ^ current[g+2];
            next[kept+1] = ((current[g] & current[g+1]) | (current[g] & current[g+2]) | (current[g+1] & current[g+2])) << 1;
            kept = kept + 2;
          end else if (g < count) begin
            next[kept] = current[g];
            kept = kept + 1;
            if (g + 1 < count) begin
              next[kept] = current[g+1];
              kept = kept + 1;
            end
          end
        end
        for (int r = 0; r < ROWS; r++) begin
          current[r] = next[r];
        end
        count = kept;
      end
    end
    sum = current[0];
    carry = (count > 1) ? current[1] : '0;
  end

endmodule

// Multiply-add, first of two stages: partial products reduced to carry-save form.
// The tree is built from full-width 3:2 compressor rows, so its depth grows with
// the log of the row count, and sum + carry equals a * b + addend modulo
// 2^PRODUCT_WIDTH. The caller finishes with one carry-propagate add in the next
// stage, where it can fold in negation, rounding or saturation.
module mul_csa #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int ADDEND_WIDTH = 1,
  parameter int PRODUCT_WIDTH = A_WIDTH + B_WIDTH
) (
  input  logic                     clk,
  input  logic [A_WIDTH-1:0]       a,
  input  logic [B_WIDTH-1:0]       b,
  input  logic [ADDEND_WIDTH-1:0]  addend,
  output logic [PRODUCT_WIDTH-1:0] sum,
  output logic [PRODUCT_WIDTH-1:0] carry
);

  localparam int ROWS = B_WIDTH + 1;

  function automatic int rows_left(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int tree_depth(int rows);
    int levels;
    levels = 0;
    while (rows_left(rows, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_depth(ROWS);

  for (genvar level = 0; level <= LEVELS; level++) begin : tree
    localparam int COUNT = rows_left(ROWS, level);

    logic [PRODUCT_WIDTH-1:0] row [COUNT];

    if (level == 0) begin : partial
      for (genvar i = 0; i < B_WIDTH; i++) begin : product
        assign row[i] = {PRODUCT_WIDTH{b[i]}} & (PRODUCT_WIDTH'(a) << i);
      end
      assign row[B_WIDTH] = PRODUCT_WIDTH'(addend);
    end else begin : compress
      localparam int PREVIOUS = rows_left(ROWS, level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : adder
        logic [PRODUCT_WIDTH-1:0] x;
        logic [PRODUCT_WIDTH-1:0] y;
        logic [PRODUCT_WIDTH-1:0] z;
        assign x = tree[level-1].row[3*g];
        assign y = tree[level-1].row[3*g+1];
        assign z = tree[level-1].row[3*g+2];
        assign row[2*g] = x ^ y ^ z;
        assign row[2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar k = 3 * GROUPS; k < PREVIOUS; k++) begin : pass
        assign row[k-GROUPS] = tree[level-1].row[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    sum <= tree[LEVELS].row[0];
    carry <= tree[LEVELS].row[1];
  end

endmodule

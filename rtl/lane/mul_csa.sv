// First stage of a pipelined multiply-add, a * b + addend in carry-save form.
// The partial products and the addend go through a tree of full-width 3:2
// compressor rows, and the two rows left are registered. The caller does the
// carry-propagate add in the next stage, where it can also round or saturate.
// With SQUARE set, b is ignored and each cross product of a * a is added once.
module mul_csa #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int ADDEND_WIDTH = 1,
  parameter int PRODUCT_WIDTH = A_WIDTH + B_WIDTH,
  parameter bit SQUARE = 1'b0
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
        if (SQUARE) begin : half
          // a[i] a[j] for j > i at weight 2^(i+j+1), and a[i] alone at 2^(2i)
          logic [PRODUCT_WIDTH-1:0] pairs;
          assign pairs = PRODUCT_WIDTH'(a >> (i + 1)) << (2 * i + 2);
          assign row[i] = {PRODUCT_WIDTH{a[i]}} & (pairs | (PRODUCT_WIDTH'(1) << (2 * i)));
        end else begin : full
          assign row[i] = {PRODUCT_WIDTH{b[i]}} & (PRODUCT_WIDTH'(a) << i);
        end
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

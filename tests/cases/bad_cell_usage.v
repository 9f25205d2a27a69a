// Netlist with one removed cell, for the cell-usage check's own failure case
module bad_cell_usage (
  input  wire a,
  input  wire b,
  input  wire c,
  input  wire d,
  output wire y,
  output wire z
);

  sg13g2_nand4_1 u_stack (
    .A(a),
    .B(b),
    .C(c),
    .D(d),
    .Y(y)
  );

  sg13g2_nand2_2 u_kept (
    .A(a),
    .B(b),
    .Y(z)
  );

endmodule

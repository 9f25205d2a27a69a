// Value dump over the workload's measurement window of hcu_tb
`timescale 1ps / 1ps

module power_window (
  input logic open
);

  string dump_file;

  // The dump starts when the bench opens its window, so the file begins
  // with every value at that time. Verilator ignores $dumpoff, so the
  // close is only printed and window_vcd.py cuts the file there.
  always @(posedge open) begin
    if (!$value$plusargs("vcd=%s", dump_file))
      dump_file = "window.vcd";
    $dumpfile(dump_file);
    $dumpvars;
    $display("POWER WINDOW OPEN %0d ps", $time);
  end

  always @(negedge open)
    $display("POWER WINDOW CLOSE %0d ps", $time);

endmodule

bind hcu_tb power_window u_power_window (.open(window_open));

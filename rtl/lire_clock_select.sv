// Clock root select between the functional clock and the scan clock.
module lire_clock_select (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  assign clk_out = scan_mode ? clk_scan : clk_func;

endmodule

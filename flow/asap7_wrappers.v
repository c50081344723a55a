module lire_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);
  ICGx2_ASAP7_75t_L _TECHMAP_REPLACE_ (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );
endmodule

module lire_clock_select (
  input  clk_func,
  input  clk_scan,
  input  scan_mode,
  output clk_out
);
  wire func_select;

  INVx2_ASAP7_75t_L _TECHMAP_REPLACE_.select_inverter (
    .A(scan_mode),
    .Y(func_select)
  );

  AO22x2_ASAP7_75t_L _TECHMAP_REPLACE_ (
    .A1(clk_func),
    .A2(func_select),
    .B1(clk_scan),
    .B2(scan_mode),
    .Y(clk_out)
  );
endmodule

// Behavioural model of the ASAP7 macro fakeram_256x128.
module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] mem [0:255];

  // Every pin is active high. An edge with ce_in set loads the addressed row
  // into rd_out and, with we_in set, replaces the row by wd_in, so a write
  // returns the old content. With ce_in clear, the array and rd_out hold.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule

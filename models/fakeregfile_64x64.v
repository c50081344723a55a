// Behavioural model of the ASAP7 macro fakeregfile_64x64.
module fakeregfile_64x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire        wen_in,
  input  wire [5:0]  raddr_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] mem [0:63];

  // Write port, active high, and a set wmask_in bit writes that bit
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // The read is registered, as the Liberty arc from the rising edge of rclk
  // shows. An edge with ren_in set loads the addressed row into rdata_out,
  // which holds otherwise. With one clock on both ports, a row written at one
  // edge reads back from the next, and a read at the writing edge gets the old row.
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule

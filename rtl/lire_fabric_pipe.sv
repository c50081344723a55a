// Neighbour bus pass-through, two register stages on fab_clk.
module lire_fabric_pipe (
  input  logic         clk,
  input  logic [511:0] fab_in,
  output logic [511:0] fab_out
);

  logic [511:0] stage;

  always_ff @(posedge clk) begin
    stage <= fab_in;
    fab_out <= stage;
  end

endmodule

// Flop chain that brings a Gray pointer or a level flag into the clk domain.
module lire_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [STAGES-1:0][WIDTH-1:0] stage;

  always_ff @(posedge clk) begin
    stage[0] <= d;
    for (int i = 1; i < STAGES; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  assign q = stage[STAGES-1];

endmodule

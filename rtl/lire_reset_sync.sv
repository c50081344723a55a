// Reset synchronizer that asserts at once and releases on the second clock edge.
module lire_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Scan shift must not be disturbed by a reset pin, so the output is held inactive.
  assign rst_n_sync = stage[1] | scan_mode;

endmodule

// Read arbiter of one replay buffer bank.
module lire_bank_arbiter #(
  parameter int FIRST_PORT = 0
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       store_busy,  // a store owns the bank this cycle
  input  logic [3:0] request,     // staged read of each port for this bank
  input  logic [3:0] accept,      // each port takes this bank's offer
  output logic [3:0] offer,
  output logic [3:0] read_grant
);

  logic [3:0] pointer;

  // OFFER AND GRANT
  // The offer goes round robin among the ports. A port offered several banks
  // in one cycle accepts one, and only an accepted offer moves the pointer.
  // The bank pointers then drift apart under load and stop offering to the same port.
  lire_round_robin u_pick (
    .request (store_busy ? 4'b0000 : request),
    .pointer (pointer),
    .grant   (offer)
  );

  assign read_grant = offer & accept;

  // POINTER
  always_ff @(posedge clk) begin
    if (rst)
      pointer <= 4'b0001 << FIRST_PORT;
    else if (|read_grant)
      pointer <= {read_grant[2:0], read_grant[3]};
  end

endmodule

// Four-way round-robin pick with a one-hot priority pointer.
module lire_round_robin (
  input  logic [3:0] request,
  input  logic [3:0] pointer,  // one-hot, the requester with the highest priority
  output logic [3:0] grant
);

  // Requesters that come before i when the pointer is at k
  function automatic logic [3:0] ahead(int k, int i);
    logic [3:0] mask;
    mask = '0;
    for (int j = 0; j < 4; j++) begin
      if (((j - k) & 3) < ((i - k) & 3))
        mask[j] = 1'b1;
    end
    return mask;
  endfunction

  // Written out flat to keep the pick to two gate levels
  always_comb begin
    grant = '0;
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 4; k++)
        grant[i] = grant[i] | (pointer[k] & request[i] & ~|(request & ahead(k, i)));
    end
  end

endmodule

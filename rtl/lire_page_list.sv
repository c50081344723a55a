// Free-page list of the replay buffer, 64 pages kept for each port.
module lire_page_list (
  input  logic            clk,
  input  logic            rst,
  input  logic [3:0]      take,
  output logic [3:0]      ready,
  output logic [3:0][7:0] next_page,
  input  logic [3:0]      abort_free,
  input  logic [3:0][7:0] abort_page,
  input  logic [3:0]      release_free,
  input  logic [3:0][7:0] release_page
);

  // Lowest clear bit of 64, as two levels of eight to keep the encoder shallow
  function automatic logic [5:0] first_clear(logic [63:0] used);
    logic [7:0] group_full;
    logic [2:0] group;
    logic [2:0] offset;
    logic [7:0] members;
    for (int g = 0; g < 8; g++)
      group_full[g] = &used[8*g +: 8];
    group = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (!group_full[g])
        group = 3'(g);
    end
    members = used[8*group +: 8];
    offset = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (!members[i])
        offset = 3'(i);
    end
    return {group, offset};
  endfunction

  // PAGES PER PORT
  // Each port keeps one free page ready, already marked used, so that a store
  // can start in the cycle its first word arrives. A taken page is replaced
  // at the next edge.
  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [63:0] used;
    logic        page_ready;
    logic [5:0]  ready_index;
    logic [5:0]  found;
    logic        refill;

    assign found = first_clear(used);
    assign refill = (~page_ready | take[p]) & ~&used;

    always_ff @(posedge clk) begin
      if (rst) begin
        used <= '0;
        page_ready <= 1'b0;
      end else begin
        for (int i = 0; i < 64; i++) begin
          if ((refill && found == 6'(i)) ||
              (abort_free[p] && abort_page[p][5:0] == 6'(i)) ||
              (release_free[p] && release_page[p][5:0] == 6'(i)))
            used[i] <= (refill && found == 6'(i));
        end
        page_ready <= refill | (page_ready & ~take[p]);
      end
    end

    always_ff @(posedge clk) begin
      if (refill)
        ready_index <= found;
    end

    assign ready[p] = page_ready;
    assign next_page[p] = {2'(p), ready_index};

    always @(posedge clk) begin
      if (!rst && abort_free[p])
        abort_page_owned: assert (abort_page[p][7:6] == 2'(p) && used[abort_page[p][5:0]]);
      if (!rst && release_free[p])
        release_page_owned: assert (release_page[p][7:6] == 2'(p) && used[release_page[p][5:0]]);
    end
  end

endmodule

// Insert buffer of the port: stored frames fetched whole, then sent into a read gap or a removed frame.
module lire_insert_buffer
  import lire_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // Stored frames from the top
  input  logic                 insert_desc_valid,
  input  logic [3:0]           insert_desc_words,
  input  logic [4:0]           insert_desc_empty,
  input  logic                 insert_desc_error,
  input  logic [SENT_BITS-1:0] insert_desc_release_at,
  input  logic                 insert_valid,
  input  logic [3:0]           insert_index,
  input  logic [DATA_BITS-1:0] insert_data,
  input  logic                 insert_coming,
  input  logic [3:0]           insert_coming_index,
  output logic                 insert_take,

  // Live frames sent so far
  input  logic [SENT_BITS-1:0] sent_count,

  // FIFO read point
  input  logic                 read_open_next,
  input  logic [4:0]           rd_room,
  input  logic                 rd_in_reset,
  output logic                 rd_hold,
  output logic                 gap_valid,

  // Removed live frame at stage 4
  input  logic                 removed_first,
  input  logic [3:0]           known_words,
  output logic                 slot_valid,

  // Word being sent
  output logic [DATA_BITS-1:0] send_data,
  output word_tag_t            send_tag,
  output logic [BYTE_COUNT-1:0] send_keep
);

  localparam int SLOTS = 2 * STORE_MAX_WORDS;  // two frames, eight each

  // SLOTS
  logic [SLOTS-1:0]                slot_write;
  logic [SLOTS-1:0]                slot_clk;
  logic [SLOTS-1:0][DATA_BITS-1:0] slot;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    assign slot_write[i] = insert_valid & (insert_index == 4'(i));

    lire_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_write[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[i])
    );

    logic [DATA_BITS-1:0] word;

    always_ff @(posedge slot_clk[i]) begin
      word <= insert_data;
    end

    assign slot[i] = word;
  end

  // SLOT OCCUPANCY
  // A slot's bit rises with its write. The top writes a slot no earlier than
  // the cycle its old word is sent, so a write wins over the clear.
  logic [SLOTS-1:0] full;
  logic [SLOTS-1:0] sent_slot;

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (rst) begin
        full[i] <= 1'b0;
      end else if (slot_write[i]) begin
        full[i] <= 1'b1;
      end else if (sent_slot[i]) begin
        full[i] <= 1'b0;
      end
    end
  end

  // WORDS ON THEIR WAY
  // The read path behind a grant never stalls, so a word is written into its
  // slot exactly three cycles after its notice. Its age since the notice is
  // kept in flops, which keeps the pins out of the start decision.
  logic [SLOTS-1:0] notice;
  logic [SLOTS-1:0] arriving;  // written within two cycles
  logic [SLOTS-1:0] arriving_soon;  // within one
  logic [SLOTS-1:0] landing;   // in this cycle

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      notice[i] = insert_coming & (insert_coming_index == 4'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      arriving <= '0;
      arriving_soon <= '0;
      landing <= '0;
    end else begin
      arriving <= notice | (arriving & ~slot_write);
      arriving_soon <= arriving & ~slot_write & ~notice;
      landing <= arriving_soon & ~slot_write & ~notice;
    end
  end

  // DESCRIPTORS
  // The head is the frame being sent or waiting, the second the one after it.
  // Frames take the two halves of the slots in turn.
  logic        head_half;
  logic        desc_valid;
  logic [3:0]  desc_words;
  logic [4:0]  desc_empty;
  logic        desc_error;
  logic [SENT_BITS-1:0] desc_release_at;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= insert_desc_valid;
    end
  end

  always_ff @(posedge clk) begin
    desc_words <= insert_desc_words;
    desc_empty <= insert_desc_empty;
    desc_error <= insert_desc_error;
    desc_release_at <= insert_desc_release_at;
  end

  logic        head_valid;
  logic [3:0]  head_words;
  logic [4:0]  head_empty;
  logic        head_error;
  logic [SENT_BITS-1:0] head_release_at;
  logic        second_valid;
  logic [3:0]  second_words;
  logic [4:0]  second_empty;
  logic        second_error;
  logic [SENT_BITS-1:0] second_release_at;
  logic        pop;
  logic        head_from_second;
  logic        head_from_input;
  logic        second_from_input;

  assign head_from_second = pop & second_valid;
  assign head_from_input = desc_valid & ((pop & ~second_valid) | ~head_valid);
  assign second_from_input = desc_valid & head_valid & (~pop | second_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      head_half <= 1'b0;
    end else begin
      head_half <= head_half ^ pop;
      head_valid <= (head_valid & ~pop) | head_from_second | head_from_input;
      second_valid <= (second_valid & ~pop) | second_from_input;
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_second) begin
      head_words <= second_words;
      head_empty <= second_empty;
      head_error <= second_error;
      head_release_at <= second_release_at;
    end else if (head_from_input) begin
      head_words <= desc_words;
      head_empty <= desc_empty;
      head_error <= desc_error;
      head_release_at <= desc_release_at;
    end
    if (second_from_input) begin
      second_words <= desc_words;
      second_empty <= desc_empty;
      second_error <= desc_error;
      second_release_at <= desc_release_at;
    end
  end

  // DUE AND READY
  logic [SENT_BITS-1:0] release_distance;
  logic                 due;
  logic [SLOTS-1:0]     needed;
  logic [SLOTS-1:0]     in_time;
  logic                 ready;

  // Due once (sent - release_at) mod 2^18 < 2^17
  assign release_distance = sent_count - head_release_at;
  assign due = head_valid & ~release_distance[SENT_BITS-1];

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      needed[i] = (i / STORE_MAX_WORDS == int'(head_half)) & (4'(i % STORE_MAX_WORDS) < head_words);
    end
  end

  // A frame may start before its last words are in their slots. Word w is
  // read into the output registers w - 1 cycles after the start, so a word
  // landing now serves from word 2, one landing next cycle from word 3 and
  // one within two cycles from word 4.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      in_time[i] = full[i]
                   | (landing[i] & (i % STORE_MAX_WORDS >= 2))
                   | (arriving_soon[i] & (i % STORE_MAX_WORDS >= 3))
                   | (arriving[i] & (i % STORE_MAX_WORDS >= 4));
    end
  end

  assign ready = head_valid & (&(in_time | ~needed));

  // SEND CONTROL
  // A frame is sent into a removed live frame that is known to be long enough,
  // or into a gap made by holding the FIFO read between live frames, when the
  // FIFO has room for the frame on top of its fill. Both starts are decided a
  // cycle ahead, so the wide selects downstream come straight from flops.
  logic       active;
  logic       gap_mode;
  logic [2:0] active_index;
  logic       slot_candidate;
  logic       room;
  logic       gap_behind;
  logic [1:0] gap_age;  // gap words in stages 1 and 2
  logic       gap_start;
  logic       slot_start;
  logic       send_last;

  assign slot_candidate = removed_first & (head_words <= known_words);
  assign room = rd_in_reset | (rd_room >= {1'b0, head_words});
  assign slot_start = ready & due & ~active & ~gap_behind & slot_candidate;
  assign gap_start = ready & due & ~active & ~slot_candidate & ~read_open_next & room;

  assign send_last = active & ({1'b0, active_index} == head_words - 4'd1);
  assign pop = send_last;

  assign gap_valid = active & gap_mode;
  assign slot_valid = active & ~gap_mode;
  assign rd_hold = gap_valid;

  // A word sent into a gap spends three cycles in stages 1 to 3, behind the
  // removed frame at stage 4. A slot start waits until such words have reached
  // stage 4, or the frame would leave ahead of them.
  always_ff @(posedge clk) begin
    if (rst) begin
      gap_age <= '0;
      gap_behind <= 1'b0;
    end else begin
      gap_age <= {gap_age[0], gap_valid};
      gap_behind <= gap_valid | (|gap_age);
    end
  end

  // The even and odd registers load slots 0 and 1 whenever no frame is being
  // sent, so a frame found ready has its first two words there when it starts.
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      gap_mode <= 1'b0;
      active_index <= '0;
    end else begin
      if (gap_start || slot_start) begin
        active <= 1'b1;
        gap_mode <= gap_start;
        active_index <= 3'd0;
      end else if (active) begin
        active <= ~send_last;
        active_index <= active_index + 3'd1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      sent_slot[i] = active && {head_half, active_index} == 4'(i);
    end
  end

  // The take is flagged in the cycle its word is sent.
  always_ff @(posedge clk) begin
    if (rst) begin
      insert_take <= 1'b0;
    end else begin
      insert_take <= gap_start | slot_start | (active & ~send_last);
    end
  end

  // OUTPUT WORDS
  // Even and odd words are fetched into their own register two words ahead,
  // so each register takes an 8:1 choice of slots.
  logic [DATA_BITS-1:0] even_word;
  logic [DATA_BITS-1:0] odd_word;
  logic [1:0]           fetch_pair;

  assign fetch_pair = active ? active_index[2:1] + 2'd1 : 2'd0;

  always_ff @(posedge clk) begin
    if (!active || !active_index[0]) begin
      even_word <= slot[{head_half, fetch_pair, 1'b0}];
    end
    if (!active || active_index[0]) begin
      odd_word <= slot[{head_half, fetch_pair, 1'b1}];
    end
  end

  assign send_data = active_index[0] ? odd_word : even_word;

  // WORD TAGS
  // The tag of the next word is built from the descriptor a cycle ahead.
  logic [5:0] last_bytes;
  logic [5:0] before_last_bytes;
  logic [2:0] tag_index;
  word_tag_t  next_tag;

  assign last_bytes = (head_empty <= 5'd28) ? 6'd28 - {1'b0, head_empty} : 6'd0;
  assign before_last_bytes = (head_empty > 5'd28) ? 6'd60 - {1'b0, head_empty} : 6'd32;
  assign tag_index = active ? active_index + 3'd1 : 3'd0;

  always_comb begin
    next_tag = '0;
    next_tag.valid = 1'b1;
    next_tag.inserted = 1'b1;
    next_tag.first = tag_index == 3'd0;
    next_tag.last = {1'b0, tag_index} == head_words - 4'd1;
    next_tag.empty = next_tag.last ? head_empty : 5'd0;
    next_tag.error = next_tag.last & head_error;
    if (next_tag.last) begin
      next_tag.data_bytes = last_bytes;
    end else if ({1'b0, tag_index} == head_words - 4'd2) begin
      next_tag.data_bytes = before_last_bytes;
    end else begin
      next_tag.data_bytes = 6'd32;
    end
  end

  always_ff @(posedge clk) begin
    send_tag <= next_tag;
    for (int p = 0; p < BYTE_COUNT; p++) begin
      send_keep[p] <= 6'(p) < next_tag.data_bytes;
    end
  end

endmodule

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
  input  logic [15:0]          insert_desc_release_at,
  input  logic                 insert_valid,
  input  logic [2:0]           insert_index,
  input  logic [DATA_BITS-1:0] insert_data,
  output logic                 insert_take,

  // Live frames sent so far
  input  logic [15:0]          sent_count,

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

  localparam int SLOTS = STORE_MAX_WORDS;

  // SLOTS
  logic [SLOTS-1:0]                slot_write;
  logic [SLOTS-1:0]                slot_clk;
  logic [SLOTS-1:0][DATA_BITS-1:0] slot;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    assign slot_write[i] = insert_valid & (insert_index == 3'(i));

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
  // A slot's bit rises with its write and falls when its word is copied out.
  // The top writes a slot only after its old word has been taken.
  logic [SLOTS-1:0] full;
  logic [SLOTS-1:0] copy_slot;

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (rst) begin
        full[i] <= 1'b0;
      end else if (slot_write[i]) begin
        full[i] <= 1'b1;
      end else if (copy_slot[i]) begin
        full[i] <= 1'b0;
      end
    end
  end

  // DESCRIPTORS
  // The head is the frame in the slots, the second the one arriving behind it.
  logic        desc_valid;
  logic [3:0]  desc_words;
  logic [4:0]  desc_empty;
  logic        desc_error;
  logic [15:0] desc_release_at;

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
  logic [15:0] head_release_at;
  logic        second_valid;
  logic [3:0]  second_words;
  logic [4:0]  second_empty;
  logic        second_error;
  logic [15:0] second_release_at;
  logic        pop;
  logic        head_from_second;
  logic        head_from_input;
  logic        second_from_input;

  assign head_from_second = pop & second_valid;
  assign head_from_input = desc_valid & ((pop & ~second_valid) | ~head_valid);
  assign second_from_input = desc_valid & head_valid & (~pop | second_valid);

  always_ff @(posedge clk) begin
    head_valid <= (head_valid & ~pop) | head_from_second | head_from_input;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      second_valid <= 1'b0;
    end else begin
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
  logic             late;
  logic             due;
  logic [SLOTS-1:0] needed;
  logic             ready;

  // Due once (sent - release_at) mod 2^16 < 2^15
  assign late = 1'((sent_count - head_release_at) >> 15);
  assign due = head_valid & ~late;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      needed[i] = 4'(i) < head_words;
    end
  end

  assign ready = head_valid & (&(full | ~needed));

  // COPY TO THE SEND SLOTS
  // A due frame is copied out of the slots one word a cycle, and each copied
  // word is flagged as taken, so the top refills the slots with the next frame
  // while this one waits for its place on the link. The copy may start once
  // the frame before has started to send, because each of its words has left
  // its send slot by the time the copy reaches that slot.
  logic                            copy_start;
  logic                            copying;
  logic [2:0]                      copy_index;
  logic                            copy_last;
  logic [3:0]                      copy_words;
  logic [4:0]                      copy_empty;
  logic                            copy_error;
  logic                            staged;  // whole frame in the send slots
  logic                            start;
  logic [SLOTS-1:0]                send_clk;
  logic [SLOTS-1:0][DATA_BITS-1:0] send_slot;

  assign copy_start = ready & due & ~copying & ~staged;
  assign copy_last = copying & ({1'b0, copy_index} == copy_words - 4'd1);
  assign pop = copy_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      copying <= 1'b0;
      copy_index <= '0;
      staged <= 1'b0;
      insert_take <= 1'b0;
    end else begin
      if (copy_start) begin
        copying <= 1'b1;
        copy_index <= 3'd0;
      end else if (copying) begin
        copying <= ~copy_last;
        copy_index <= copy_index + 3'd1;
      end
      staged <= copy_last | (staged & ~start);
      insert_take <= copying;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_start) begin
      copy_words <= head_words;
      copy_empty <= head_empty;
      copy_error <= head_error;
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_send_slot
    assign copy_slot[i] = copying & (copy_index == 3'(i));

    lire_clock_gate u_send_gate (
      .clk         (clk),
      .enable      (copy_slot[i]),
      .test_enable (scan_en),
      .gated_clk   (send_clk[i])
    );

    logic [DATA_BITS-1:0] word;

    always_ff @(posedge send_clk[i]) begin
      word <= slot[i];
    end

    assign send_slot[i] = word;
  end

  // SEND CONTROL
  // A frame is sent into a removed live frame that is known to be long enough,
  // or into a gap made by holding the FIFO read between live frames, when the
  // FIFO has room for the frame on top of its fill. Both starts are decided a
  // cycle ahead, so the wide selects downstream come straight from flops.
  logic       active;
  logic       gap_mode;
  logic [2:0] active_index;
  logic [3:0] send_words;
  logic [4:0] send_empty;
  logic       send_error;
  logic       slot_candidate;
  logic       room;
  logic       gap_start;
  logic       slot_start;
  logic       send_last;

  assign slot_candidate = removed_first & (copy_words <= known_words);
  assign room = rd_in_reset | (rd_room >= {1'b0, copy_words});
  assign slot_start = staged & ~active & slot_candidate;
  assign gap_start = staged & ~active & ~slot_candidate & ~read_open_next & room;
  assign start = slot_start | gap_start;

  assign send_last = active & ({1'b0, active_index} == send_words - 4'd1);

  assign gap_valid = active & gap_mode;
  assign slot_valid = active & ~gap_mode;
  assign rd_hold = gap_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      gap_mode <= 1'b0;
      active_index <= '0;
    end else begin
      if (start) begin
        active <= 1'b1;
        gap_mode <= gap_start;
        active_index <= 3'd0;
      end else if (active) begin
        active <= ~send_last;
        active_index <= active_index + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      send_words <= copy_words;
      send_empty <= copy_empty;
      send_error <= copy_error;
    end
  end

  // OUTPUT WORDS
  // Even and odd words are fetched into their own register two words ahead,
  // so each register takes a 4:1 choice of send slots. Both load send slots 0
  // and 1 whenever no frame is being sent, so a frame has its first two words
  // there when it starts.
  logic [DATA_BITS-1:0] even_word;
  logic [DATA_BITS-1:0] odd_word;
  logic [1:0]           fetch_pair;

  assign fetch_pair = active ? active_index[2:1] + 2'd1 : 2'd0;

  always_ff @(posedge clk) begin
    if (!active || !active_index[0]) begin
      even_word <= send_slot[{fetch_pair, 1'b0}];
    end
    if (!active || active_index[0]) begin
      odd_word <= send_slot[{fetch_pair, 1'b1}];
    end
  end

  assign send_data = active_index[0] ? odd_word : even_word;

  // WORD TAGS
  // The tag of the next word is built a cycle ahead, for a first word from the
  // staged frame's descriptor.
  logic [3:0] tag_words;
  logic [4:0] tag_empty;
  logic       tag_error;
  logic [5:0] last_bytes;
  logic [5:0] before_last_bytes;
  logic [2:0] tag_index;
  word_tag_t  next_tag;

  assign tag_words = active ? send_words : copy_words;
  assign tag_empty = active ? send_empty : copy_empty;
  assign tag_error = active ? send_error : copy_error;
  assign last_bytes = (tag_empty <= 5'd28) ? 6'd28 - {1'b0, tag_empty} : 6'd0;
  assign before_last_bytes = (tag_empty > 5'd28) ? 6'd60 - {1'b0, tag_empty} : 6'd32;
  assign tag_index = active ? active_index + 3'd1 : 3'd0;

  always_comb begin
    next_tag = '0;
    next_tag.valid = 1'b1;
    next_tag.inserted = 1'b1;
    next_tag.first = tag_index == 3'd0;
    next_tag.last = {1'b0, tag_index} == tag_words - 4'd1;
    next_tag.empty = next_tag.last ? tag_empty : 5'd0;
    next_tag.error = next_tag.last & tag_error;
    if (next_tag.last) begin
      next_tag.data_bytes = last_bytes;
    end else if ({1'b0, tag_index} == tag_words - 4'd2) begin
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

// Store admission, descriptor queue and release of one port's stored frames.
module lire_replay_manager #(
  parameter int PORT = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [1:0]       phase,  // top cycle count, low bits

  // PORT PINS
  input  logic             store_valid,
  input  logic             store_first,
  input  logic             store_last,
  input  logic [4:0]       store_empty,
  input  logic             store_error,
  input  logic [lire_pkg::SENT_BITS-1:0] store_release_at,
  input  logic             store_abort,
  input  logic             insert_take,
  output logic             credit_return,
  output logic             insert_desc_valid,
  output logic [3:0]       insert_desc_words,
  output logic [4:0]       insert_desc_empty,
  output logic             insert_desc_error,
  output logic [lire_pkg::SENT_BITS-1:0] insert_desc_release_at,

  // STORE WORD TO THE CROSSBAR
  output logic             store_write,
  output logic [8:0]       store_row,

  // PAGE LIST
  input  logic             page_ready,
  input  logic [7:0]       page_next,
  output logic             page_take,
  output logic             abort_free,
  output logic [7:0]       abort_page,
  output logic             release_free,
  output logic [7:0]       release_page,

  // STAGED READS, ONE PER BANK
  output logic [3:0]       read_request,
  output logic [3:0][8:0]  read_row,
  output logic [3:0][3:0]  read_index,  // insert slot: half and word
  input  logic [3:0]       read_offer,
  output logic [3:0]       read_accept
);

  // INPUT REGISTERS
  logic        in_valid;
  logic        in_first;
  logic        in_last;
  logic        in_abort;
  logic        in_take;
  logic [4:0]  in_empty;
  logic        in_error;
  logic [lire_pkg::SENT_BITS-1:0] in_release_at;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_last <= 1'b0;
      in_abort <= 1'b0;
      in_take <= 1'b0;
    end else begin
      in_valid <= store_valid;
      in_first <= store_first;
      in_last <= store_last;
      in_abort <= store_abort;
      in_take <= insert_take;
    end
  end

  always_ff @(posedge clk) begin
    in_empty <= store_empty;
    in_error <= store_error;
    in_release_at <= store_release_at;
  end

  // STORE
  // Word w of the frame in page n goes to row 2n + w/4 of bank (start + w) mod 4.
  // The crossbar picks the bank from the phase and takes only the row from here.
  logic [7:0]  frame_page;
  logic [1:0]  frame_start;
  logic [3:0]  frame_word;
  logic [lire_pkg::SENT_BITS-1:0] frame_release_at;
  logic [7:0]  word_page;
  logic [1:0]  word_start;
  logic [3:0]  word_number;
  logic [lire_pkg::SENT_BITS-1:0] word_release_at;

  always_comb begin
    if (in_first) begin
      word_page = page_next;
      word_start = phase + 2'(PORT);
      word_number = 4'd0;
      word_release_at = in_release_at;
    end else begin
      word_page = frame_page;
      word_start = frame_start;
      word_number = frame_word;
      word_release_at = frame_release_at;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      frame_page <= word_page;
      frame_start <= word_start;
      frame_word <= word_number + 4'd1;
      frame_release_at <= word_release_at;
    end
  end

  assign store_write = in_valid;
  assign store_row = {word_page, word_number[2]};
  assign page_take = in_valid & in_first;
  assign abort_free = in_abort;
  assign abort_page = frame_page;

  // Credits in the port guarantee a free page and descriptor for every store
  always @(posedge clk) begin
    if (!rst && in_valid && in_first)
      store_page_ready: assert (page_ready);
    if (!rst && in_valid)
      store_word_in_page: assert (word_number < 4'd8);
  end

  // DESCRIPTOR QUEUE
  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic        descriptor_write;
  logic [63:0] descriptor_in;
  logic        descriptor_read;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] descriptor_out;  // bits 63:38 are written as 0 and never read
  /* verilator lint_on UNUSEDSIGNAL */
  logic        head_valid;
  logic        load;
  logic        reading;

  assign descriptor_write = in_valid & in_last;
  assign descriptor_in = {26'd0, word_release_at, in_error, in_empty, word_number + 4'd1, word_start, word_page};
  assign descriptor_read = (write_pointer != read_pointer) & (~head_valid | load);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      head_valid <= 1'b0;
    end else begin
      if (descriptor_write)
        write_pointer <= write_pointer + 7'd1;
      if (descriptor_read)
        read_pointer <= read_pointer + 7'd1;
      head_valid <= descriptor_read | (head_valid & ~load);
    end
  end

  always @(posedge clk) begin
    if (!rst && descriptor_write)
      descriptor_room: assert ((write_pointer ^ read_pointer) != 7'b1000000);
  end

  lire_rf_64x64 u_queue (
    .clk           (clk),
    .read_enable   (descriptor_read),
    .read_address  (read_pointer[5:0]),
    .read_data     (descriptor_out),
    .write_enable  (descriptor_write),
    .write_address (write_pointer[5:0]),
    .write_data    (descriptor_in)
  );

  logic [7:0]  head_page;
  logic [1:0]  head_start;
  logic [3:0]  head_words;
  logic [4:0]  head_empty;
  logic        head_error;
  logic [lire_pkg::SENT_BITS-1:0] head_release_at;

  assign head_page = descriptor_out[7:0];
  assign head_start = descriptor_out[9:8];
  assign head_words = descriptor_out[13:10];
  assign head_empty = descriptor_out[18:14];
  assign head_error = descriptor_out[19];
  assign head_release_at = descriptor_out[37:20];

  // FRAMES IN THE PORT
  // The port holds at most two frames. The oldest one is being sent or waits
  // to be sent, and takes count its words in order.
  logic [1:0] port_frames;
  logic [1:0] port_frames_next;
  logic [3:0] oldest_words;
  logic [3:0] oldest_words_next;
  logic [3:0] oldest_taken;
  logic [3:0] oldest_taken_next;
  logic [7:0] oldest_page;
  logic [3:0] newest_words;
  logic [7:0] newest_page;
  logic       complete;

  assign complete = in_take & (oldest_taken + 4'd1 == oldest_words);
  assign load = head_valid & ~reading & (port_frames != 2'd2);
  assign port_frames_next = port_frames + {1'b0, load} - {1'b0, complete};

  always_comb begin
    oldest_taken_next = oldest_taken + {3'd0, in_take};
    oldest_words_next = oldest_words;
    if (complete) begin
      oldest_taken_next = 4'd0;
      oldest_words_next = newest_words;
    end
    if (load && port_frames_next == 2'd1)
      oldest_words_next = head_words;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_frames <= 2'd0;
      oldest_taken <= 4'd0;
    end else begin
      port_frames <= port_frames_next;
      oldest_taken <= oldest_taken_next;
    end
  end

  always_ff @(posedge clk) begin
    oldest_words <= oldest_words_next;
    if (load && port_frames_next == 2'd1)
      oldest_page <= head_page;
    else if (complete)
      oldest_page <= newest_page;
    if (load) begin
      newest_words <= head_words;
      newest_page <= head_page;
    end
  end

  always @(posedge clk) begin
    if (!rst && in_take)
      take_with_frame: assert (port_frames != 2'd0);
  end

  assign release_free = complete;
  assign release_page = oldest_page;

  // DESCRIPTOR TO THE PORT
  always_ff @(posedge clk) begin
    if (rst)
      insert_desc_valid <= 1'b0;
    else
      insert_desc_valid <= load;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      insert_desc_words <= head_words;
      insert_desc_empty <= head_empty;
      insert_desc_error <= head_error;
      insert_desc_release_at <= head_release_at;
    end
  end

  // READ SEQUENCER
  // Words are staged in order, two per bank, as soon as the bank has room. The
  // first of the two is offered, and the second moves up when it is taken. The
  // two frames in the port have eight insert slots each, used in turn, so a
  // staged word may be read at once. A frame is loaded only after the one
  // before it in its slots has been taken whole.
  logic [7:0]      read_page;
  logic [1:0]      read_start;
  logic [3:0]      read_words;
  logic [3:0]      read_next;
  logic [1:0]      next_bank;
  logic            stage;
  logic [3:0]      staged;
  logic [3:0]      queued;
  logic            read_half;
  logic            load_half;
  logic [3:0]      accept_pointer;

  assign next_bank = read_start + read_next[1:0];
  assign stage = reading & ~queued[next_bank];

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      read_next <= 4'd0;
    end else if (load) begin
      reading <= 1'b1;
      read_next <= 4'd0;
    end else if (stage) begin
      reading <= (read_next + 4'd1 != read_words);
      read_next <= read_next + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      load_half <= 1'b0;
    else if (load)
      load_half <= ~load_half;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      read_half <= load_half;
      read_page <= head_page;
      read_start <= head_start;
      read_words <= head_words;
    end
  end

  // One offer is taken a cycle, since one read word a cycle reaches the port
  lire_round_robin u_accept (
    .request (read_offer),
    .pointer (accept_pointer),
    .grant   (read_accept)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_pointer <= 4'b0001;
    end else if (|read_accept) begin
      accept_pointer <= {read_accept[2:0], read_accept[3]};
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_stage
    logic       fill;
    logic       advance;       // the offered stage is empty or taken
    logic [8:0] fill_row;
    logic [3:0] fill_index;
    logic [8:0] queued_row;
    logic [3:0] queued_index;

    assign fill = stage & (next_bank == 2'(b));
    assign advance = ~staged[b] | read_accept[b];
    assign fill_row = {read_page, read_next[2]};
    assign fill_index = {read_half, read_next[2:0]};

    always_ff @(posedge clk) begin
      if (rst) begin
        staged[b] <= 1'b0;
        queued[b] <= 1'b0;
      end else if (advance) begin
        staged[b] <= queued[b] | fill;
        queued[b] <= 1'b0;
      end else begin
        queued[b] <= queued[b] | fill;
      end
    end

    always_ff @(posedge clk) begin
      if (advance & queued[b]) begin
        read_row[b] <= queued_row;
        read_index[b] <= queued_index;
      end else if (advance & fill) begin
        read_row[b] <= fill_row;
        read_index[b] <= fill_index;
      end
      if (fill & ~advance) begin
        queued_row <= fill_row;
        queued_index <= fill_index;
      end
    end

    assign read_request[b] = staged[b];
  end

  // CREDITS
  // An abort and the end of a sent frame can meet in one cycle, so returns wait in a count.
  logic [1:0] credits_owed;
  logic [2:0] credits_due;

  assign credits_due = {1'b0, credits_owed} + {2'b00, complete} + {2'b00, in_abort};

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_owed <= 2'd0;
      credit_return <= 1'b0;
    end else begin
      credit_return <= (credits_due != 3'd0);
      credits_owed <= 2'(credits_due - {2'b00, credits_due != 3'd0});
    end
  end

  always @(posedge clk) begin
    if (!rst)
      credit_count_room: assert (credits_due <= 3'd4);
  end

endmodule

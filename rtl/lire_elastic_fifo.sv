// Elastic FIFO from the receive clock to the core clock, reset as one unit.
module lire_elastic_fifo
  import lire_pkg::*;
(
  input  logic wr_clk,
  input  logic wr_reset,
  input  logic wr_valid,
  input  fifo_word_t wr_word,
  input  logic rd_clk,
  input  logic rd_reset,
  input  logic scan_en,
  output logic rd_valid,
  output fifo_word_t rd_word,
  output logic [3:0] rd_span,
  output logic [4:0] rd_room,
  input  logic rd_enable,
  input  logic rd_hold,
  output logic rd_in_reset
);

  localparam int INDEX_BITS = FIFO_PTR_BITS - 1;
  localparam int SPAN_LIMIT = STORE_MAX_WORDS;

  // Each pointer crossing hides up to three cycles (two flops and one of sampling phase), in both
  // directions, so rd_room holds for a pause that begins in the cycle after it was sampled.
  localparam int ROOM_MARGIN = 6;

  // Cycles a reset flag must stay low before it rises again, so that the other side sees the low.
  localparam int FLAG_LOW_CYCLES = 3;

  // Cycles the write flag must see the read flag before it falls. Each flag takes up to three
  // cycles to cross, so after six the read flag seen is the current one and not a stale copy.
  localparam int ANSWER_CYCLES = 8;

  typedef logic [FIFO_PTR_BITS-1:0] pointer_t;

  function automatic pointer_t binary_to_gray(input pointer_t binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic pointer_t gray_to_binary(input pointer_t gray);
    pointer_t binary;
    binary[FIFO_PTR_BITS-1] = gray[FIFO_PTR_BITS-1];
    for (int i = FIFO_PTR_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // CROSSINGS
  pointer_t write_gray;
  pointer_t write_gray_seen;
  pointer_t read_gray;
  pointer_t read_gray_seen;
  logic write_flag;  // write side in reset
  logic write_flag_seen;
  logic read_flag;  // read side in reset
  logic read_flag_seen;

  lire_sync #(.WIDTH(FIFO_PTR_BITS)) u_write_pointer_sync (
    .clk(rd_clk),
    .d(write_gray),
    .q(write_gray_seen)
  );

  lire_sync u_write_flag_sync (
    .clk(rd_clk),
    .d(write_flag),
    .q(write_flag_seen)
  );

  lire_sync #(.WIDTH(FIFO_PTR_BITS)) u_read_pointer_sync (
    .clk(wr_clk),
    .d(read_gray),
    .q(read_gray_seen)
  );

  lire_sync u_read_flag_sync (
    .clk(wr_clk),
    .d(read_flag),
    .q(read_flag_seen)
  );

  // WRITE SIDE RESET HANDSHAKE
  // Writing stops at once on its own reset or on the read flag. The pointer is cleared only while
  // the read side is seen in reset, and the flag falls once the read flag has been seen for
  // ANSWER_CYCLES in a row and its own reset has ended. The side then waits for the read flag to
  // fall. Both clocks must run for the handshake, and both resets must be asserted at power-up.
  logic write_resetting;
  logic write_waiting;  // flag dropped, read side still seen in reset
  logic [FLAG_LOW_CYCLES-1:0] write_flag_history;
  logic [FLAG_LOW_CYCLES-1:0] write_reset_history;
  logic [ANSWER_CYCLES-1:0] answer_history;
  logic write_running;
  logic write_open;
  logic write_clear;
  logic write_flag_drop;
  logic write_flag_allowed;

  assign write_running = ~write_resetting & ~write_waiting;
  assign write_open = write_running & ~wr_reset & ~read_flag_seen;
  assign write_clear = write_resetting & read_flag_seen;
  assign write_flag_drop = write_flag & (&answer_history) & ~wr_reset;
  assign write_flag_allowed = ~(|write_flag_history) | (&write_reset_history);

  always_ff @(posedge wr_clk) begin
    write_flag_history <= {write_flag_history[FLAG_LOW_CYCLES-2:0], write_flag};
    write_reset_history <= {write_reset_history[FLAG_LOW_CYCLES-2:0], wr_reset};
    answer_history <= {answer_history[ANSWER_CYCLES-2:0], write_flag & read_flag_seen};
  end

  always_ff @(posedge wr_clk) begin
    if (wr_reset | (write_running & read_flag_seen)) begin
      write_resetting <= 1'b1;
    end else if (write_flag_drop) begin
      write_resetting <= 1'b0;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (write_flag_drop) begin
      write_flag <= 1'b0;
    end else if (write_resetting & write_flag_allowed) begin
      write_flag <= 1'b1;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_reset) begin
      write_waiting <= 1'b0;
    end else if (write_flag_drop) begin
      write_waiting <= 1'b1;
    end else if (~read_flag_seen) begin
      write_waiting <= 1'b0;
    end
  end

  // WRITE FRAME CONTROL
  // A lost word discards the rest of its frame. If words of that frame are already in the FIFO,
  // an end word with the overflow tag is owed and written as soon as there is room.
  pointer_t write_binary;
  pointer_t read_binary_seen;
  logic full;
  logic skip;  // take nothing until the next first word
  logic owe;
  logic take;
  logic write_live;
  logic write_synthetic;
  logic word_lost;
  logic write_entry;

  assign read_binary_seen = gray_to_binary(read_gray_seen);
  assign full = (write_binary ^ read_binary_seen) == pointer_t'(FIFO_DEPTH);
  assign take = write_open & wr_valid & (wr_word.first | ~skip);
  assign write_live = take & ~full & ~owe;
  assign word_lost = take & (full | owe);
  assign write_synthetic = write_open & owe & ~full;
  assign write_entry = write_live | write_synthetic;

  always_ff @(posedge wr_clk) begin
    if (~write_open) begin
      skip <= 1'b1;
    end else if (word_lost) begin
      skip <= 1'b1;
    end else if (write_live & wr_word.first) begin
      skip <= 1'b0;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (~write_open) begin
      owe <= 1'b0;
    end else if (word_lost & ~wr_word.first) begin
      owe <= 1'b1;
    end else if (write_synthetic) begin
      owe <= 1'b0;
    end
  end

  // WRITE POINTER
  pointer_t write_next;

  always_comb begin
    if (write_clear) begin
      write_next = '0;
    end else begin
      write_next = write_binary + pointer_t'(write_entry);
    end
  end

  always_ff @(posedge wr_clk) begin
    write_binary <= write_next;
    write_gray <= binary_to_gray(write_next);
  end

  // ENTRIES
  // An overflow end word keeps whatever data bits come with it, because the read side returns zeros for it.
  fifo_word_t entry_word;
  fifo_word_t entry [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] entry_write;
  logic [DATA_BITS-1:0] entry_data [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] entry_last;
  logic [FIFO_DEPTH-1:0] entry_overflow;

  always_comb begin
    entry_word = wr_word;
    if (owe) begin
      entry_word.first = 1'b0;
      entry_word.last = 1'b1;
      entry_word.empty = 5'd0;
      entry_word.data_bytes = 6'd0;
      entry_word.error = 1'b1;
      entry_word.parity_error = 1'b0;
      entry_word.overflow = 1'b1;
      entry_word.rx_error = 1'b0;
    end
  end

  always_comb begin
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      entry_write[i] = write_entry & (write_binary[INDEX_BITS-1:0] == INDEX_BITS'(i));
    end
  end

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : gen_entry
    logic entry_clk;
    fifo_word_t word;

    lire_clock_gate u_clock_gate (
      .clk(wr_clk),
      .enable(entry_write[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= entry_word;
    end

    assign entry[i] = word;
    assign entry_data[i] = word.data;
    assign entry_last[i] = word.last;
    assign entry_overflow[i] = word.overflow;
  end

  // READ SIDE VIEW
  pointer_t read_binary;
  pointer_t write_binary_seen;
  pointer_t fill;
  logic [INDEX_BITS-1:0] read_index;
  logic [SPAN_LIMIT-1:0] visible;
  logic [SPAN_LIMIT-1:0] last_ahead;
  logic empty;
  logic head_ready;
  fifo_word_t head;

  assign write_binary_seen = gray_to_binary(write_gray_seen);
  assign fill = write_binary_seen - read_binary;
  assign read_index = read_binary[INDEX_BITS-1:0];
  assign empty = write_gray_seen == read_gray;

  always_comb begin
    for (int k = 0; k < SPAN_LIMIT; k++) begin
      visible[k] = fill > pointer_t'(k);
      last_ahead[k] = entry_last[read_index + INDEX_BITS'(k)];
    end
  end

  always_comb begin
    head_ready = fill >= pointer_t'(FIFO_READ_LEAD);
    for (int k = 0; k < FIFO_READ_LEAD - 1; k++) begin
      head_ready = head_ready | (visible[k] & last_ahead[k]);
    end
  end

  // READ SIDE STATE
  logic in_reset;
  logic in_frame;
  logic discarding;
  logic offer_first;
  logic synthetic;
  logic read_now;
  logic read_advance;
  logic discard_now;
  logic frame_closing;
  logic enter_reset;
  logic leave_reset;

  assign offer_first = ~in_reset & ~in_frame & ~discarding & head_ready & ~rd_hold & ~write_flag_seen;
  assign rd_valid = ~rd_reset & (in_frame | offer_first);
  assign read_now = rd_valid & rd_enable;
  assign synthetic = in_frame & empty;
  assign frame_closing = read_now & (synthetic | head.last);
  assign discard_now = ~rd_reset & ~in_reset & discarding & ~empty;
  assign read_advance = ~in_reset & ((read_now & ~synthetic) | discard_now);

  // A write side reset lets the frame being read finish with the words already visible.
  assign enter_reset = rd_reset | (write_flag_seen & (~in_frame | frame_closing));

  always_ff @(posedge rd_clk) begin
    if (enter_reset) begin
      in_reset <= 1'b1;
    end else if (leave_reset) begin
      in_reset <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (enter_reset | in_reset) begin
      in_frame <= 1'b0;
    end else if (frame_closing) begin
      in_frame <= 1'b0;
    end else if (read_now) begin
      in_frame <= 1'b1;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (enter_reset | in_reset) begin
      discarding <= 1'b0;
    end else if (read_now & synthetic) begin
      discarding <= 1'b1;
    end else if (discard_now & head.last) begin
      discarding <= 1'b0;
    end
  end

  // READ SIDE RESET HANDSHAKE
  // The read flag rises once the side is in reset and the flag has been low long enough. The side
  // leaves reset when the write flag has been seen high and then low while the read flag was up.
  logic [FLAG_LOW_CYCLES-1:0] read_flag_history;
  logic [FLAG_LOW_CYCLES-1:0] read_reset_history;
  logic saw_write_flag;
  logic read_flag_allowed;
  logic read_clear;

  assign read_flag_allowed = ~(|read_flag_history) | (&read_reset_history);
  assign leave_reset = in_reset & ~rd_reset & saw_write_flag & ~write_flag_seen;
  assign read_clear = in_reset & read_flag & write_flag_seen;

  always_ff @(posedge rd_clk) begin
    read_flag_history <= {read_flag_history[FLAG_LOW_CYCLES-2:0], read_flag};
    read_reset_history <= {read_reset_history[FLAG_LOW_CYCLES-2:0], rd_reset};
  end

  always_ff @(posedge rd_clk) begin
    if (leave_reset) begin
      read_flag <= 1'b0;
    end else if (in_reset & read_flag_allowed) begin
      read_flag <= 1'b1;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (~in_reset | ~read_flag) begin
      saw_write_flag <= 1'b0;
    end else if (write_flag_seen) begin
      saw_write_flag <= 1'b1;
    end
  end

  assign rd_in_reset = in_reset;

  // READ POINTER
  pointer_t read_next;

  always_comb begin
    if (read_clear) begin
      read_next = '0;
    end else begin
      read_next = read_binary + pointer_t'(read_advance);
    end
  end

  always_ff @(posedge rd_clk) begin
    read_binary <= read_next;
    read_gray <= binary_to_gray(read_next);
  end

  // READ MUX
  // The read index is also kept one-hot, and an overflow word is cleared on its select line, because
  // the 273-bit mux sits right before the pipeline's read register. The underflow decision comes
  // later from the pointer compare, so it clears the mux output instead.
  logic [FIFO_DEPTH-1:0] read_select;
  logic [FIFO_DEPTH-1:0] data_select;
  logic [DATA_BITS-1:0] head_data;

  always_ff @(posedge rd_clk) begin
    read_select <= FIFO_DEPTH'(1) << read_next[INDEX_BITS-1:0];
  end

  always_comb begin
    head = '0;
    head_data = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      data_select[i] = read_select[i] & ~entry_overflow[i];
      head = head | (entry[i] & {$bits(fifo_word_t){read_select[i]}});
      head_data = head_data | (entry_data[i] & {DATA_BITS{data_select[i]}});
    end
  end

  // READ WORD
  always_comb begin
    rd_word = head;
    rd_word.data = head_data & {DATA_BITS{~synthetic}};
    if (synthetic) begin
      rd_word.first = 1'b0;
      rd_word.last = 1'b1;
      rd_word.empty = 5'd0;
      rd_word.data_bytes = 6'd0;
      rd_word.error = 1'b1;
      rd_word.parity_error = 1'b0;
      rd_word.overflow = 1'b0;
      rd_word.rx_error = 1'b1;
    end
  end

  // SPAN AND ROOM
  always_comb begin
    rd_span = (fill >= pointer_t'(SPAN_LIMIT)) ? 4'(SPAN_LIMIT) : fill[3:0];
    for (int k = SPAN_LIMIT - 1; k >= 0; k--) begin
      if (visible[k] & last_ahead[k]) begin
        rd_span = 4'(k + 1);
      end
    end
  end

  always_comb begin
    if (in_reset | (fill >= pointer_t'(FIFO_DEPTH - ROOM_MARGIN))) begin
      rd_room = 5'd0;
    end else begin
      rd_room = 5'(FIFO_DEPTH - ROOM_MARGIN) - fill;
    end
  end

endmodule

// Receive capture flops, frame tracking, parity check and byte-count look-ahead.
module lire_rx_capture
  import lire_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [DATA_BITS-1:0] rx_data,
  input  logic [LANE_COUNT-1:0] rx_parity,
  input  logic rx_start,
  input  logic rx_end,
  input  logic [4:0] rx_empty,
  input  logic rx_error,
  output logic wr_valid,
  output fifo_word_t wr_word
);

  localparam int LANE_BITS = DATA_BITS / LANE_COUNT;
  localparam logic [5:0] FCS_BYTES = 6'd4;
  localparam logic [5:0] WORD_BYTES = 6'(BYTE_COUNT);
  localparam logic [5:0] END_LIMIT = WORD_BYTES - FCS_BYTES;

  // CAPTURE FLOPS
  // Nothing may sit ahead of these flops, because the receive hold budget has no room for it.
  logic [DATA_BITS-1:0] capture_data;
  logic [LANE_COUNT-1:0] capture_parity;
  logic capture_start;
  logic capture_end;
  logic [4:0] capture_empty;
  logic capture_error;

  always_ff @(posedge clk) begin
    capture_data <= rx_data;
    capture_parity <= rx_parity;
    capture_start <= rx_start;
    capture_end <= rx_end;
    capture_empty <= rx_empty;
    capture_error <= rx_error;
  end

  // PARITY CHECK
  logic [LANE_COUNT-1:0] lane_mismatch;
  logic capture_parity_error;

  always_comb begin
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      lane_mismatch[lane] = ^{capture_data[lane*LANE_BITS +: LANE_BITS], capture_parity[lane]};
    end
  end

  assign capture_parity_error = |lane_mismatch;

  // HELD WORD
  // The held word is one word behind the capture flops, so the next word decides its byte count.
  logic held_valid;  // inside a frame
  logic [DATA_BITS-1:0] held_data;
  logic held_first;
  logic held_end;
  logic [4:0] held_empty;
  logic held_error;
  logic held_parity_error;  // any parity error in the frame so far
  logic frame_open;
  logic cut;

  assign frame_open = held_valid & ~held_end;
  assign cut = frame_open & capture_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= capture_start | frame_open;
    end
  end

  always_ff @(posedge clk) begin
    held_data <= capture_data;
    held_first <= capture_start;
    held_end <= capture_end;
    held_empty <= capture_empty;
    held_error <= capture_error;
    held_parity_error <= capture_parity_error | (held_parity_error & ~capture_start);
  end

  // BYTES BEFORE THE FCS
  logic [5:0] end_bytes;
  logic [5:0] spill_bytes;
  logic next_spills;

  assign end_bytes = (6'(held_empty) > END_LIMIT) ? 6'd0 : END_LIMIT - 6'(held_empty);
  assign spill_bytes = WORD_BYTES + END_LIMIT - 6'(capture_empty);
  assign next_spills = capture_end & (6'(capture_empty) > END_LIMIT);

  // WRITE WORD
  logic last;

  assign last = held_end | cut;
  assign wr_valid = held_valid;

  always_comb begin
    wr_word.data = held_data;
    wr_word.first = held_first;
    wr_word.last = last;
    wr_word.empty = held_end ? held_empty : 5'd0;
    if (held_end) begin
      wr_word.data_bytes = end_bytes;
    end else if (cut) begin
      // A word ended by a start is tagged like a full end word, with the FCS in its top four bytes.
      wr_word.data_bytes = END_LIMIT;
    end else if (next_spills) begin
      wr_word.data_bytes = spill_bytes;
    end else begin
      wr_word.data_bytes = WORD_BYTES;
    end
    wr_word.error = last & (held_parity_error | cut | (held_end & held_error));
    wr_word.parity_error = held_parity_error;
    wr_word.overflow = 1'b0;
    wr_word.rx_error = cut | (held_end & held_error);
  end

endmodule

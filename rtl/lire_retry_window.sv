// Retry window of one port, kept from its own DATA frames and the reverse port's acknowledgements.
module lire_retry_window
  import lire_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // First word of a live DATA frame at the parse stage
  input  logic                classify,
  input  logic [SEQ_BITS-1:0] seq,
  output logic                class_new,
  output logic                class_retransmission,
  output logic                class_out_of_window,

  // Acknowledgements from the reverse port
  input  logic                partner_in_valid,
  input  logic [SEQ_BITS-1:0] partner_in_ack,

  // Window for the status registers
  output logic                known,
  output logic [SEQ_BITS-1:0] oldest,
  output logic [SEQ_BITS-1:0] next
);

  // ACKNOWLEDGEMENT INPUT
  logic                ack_valid;
  logic [SEQ_BITS-1:0] ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_valid <= 1'b0;
    end else begin
      ack_valid <= partner_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    ack <= partner_in_ack;
  end

  // CLASS
  // Modular ranges are checked with plain comparisons, split on whether the
  // window wraps past zero.
  logic wraps;
  logic is_next;
  logic seq_from_oldest;
  logic seq_before_next;
  logic in_window;

  assign wraps = oldest > next;
  assign is_next = seq == next;
  assign seq_from_oldest = seq >= oldest;
  assign seq_before_next = seq < next;
  assign in_window = wraps ? (seq_from_oldest | seq_before_next) : (seq_from_oldest & seq_before_next);

  assign class_new = ~known | is_next;
  assign class_retransmission = known & ~is_next & in_window;
  assign class_out_of_window = known & ~is_next & ~in_window;

  // ACKNOWLEDGEMENT
  logic                ack_from_oldest;
  logic                ack_to_next;
  logic                ack_in_window;
  logic [SEQ_BITS-1:0] ack_ahead;
  logic                ack_accepted;
  logic                ack_relearn;

  assign ack_from_oldest = ack >= oldest;
  assign ack_to_next = ack <= next;
  assign ack_in_window = wraps ? (ack_from_oldest | ack_to_next) : (ack_from_oldest & ack_to_next);
  assign ack_ahead = ack - next;
  assign ack_accepted = ack_valid & known & ack_in_window;
  assign ack_relearn = ack_valid & known & ~ack_in_window & ~ack_ahead[SEQ_BITS-1] & (ack_ahead != '0);

  // UPDATE
  // A frame classed in the cycle of an acknowledgement used the window before it.
  // An acknowledgement beyond next covers a new frame of the same cycle, so it
  // takes next along with oldest.
  always_ff @(posedge clk) begin
    if (rst) begin
      known <= 1'b0;
      oldest <= '0;
      next <= '0;
    end else if (classify && !known) begin
      known <= 1'b1;
      oldest <= seq;
      next <= seq + 16'd1;
    end else if (ack_relearn) begin
      oldest <= ack;
      next <= ack;
    end else begin
      if (classify && is_next) begin
        next <= seq + 16'd1;
      end
      if (ack_accepted) begin
        oldest <= ack;
      end
    end
  end

endmodule

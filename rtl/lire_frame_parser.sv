// FIFO read register and parse stage of the port pipeline.
module lire_frame_parser
  import lire_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // FIFO read point
  input  logic                 rd_valid,
  input  fifo_word_t           rd_word,
  input  logic                 rd_hold,
  output logic                 rd_enable,
  output logic                 read_open_next,
  output logic                 read_first,

  // Stored frame sent into a gap between live frames
  input  logic                 gap_valid,
  input  logic [DATA_BITS-1:0] gap_data,
  input  word_tag_t            gap_tag,

  // Acknowledgements from the reverse port
  input  logic                 partner_in_valid,
  input  logic [SEQ_BITS-1:0]  partner_in_ack,

  // Stage 1 end marker, seen by the span check
  output logic                 s1_last,

  // Stage 2
  output logic [DATA_BITS-1:0] s2_data,
  output word_tag_t            s2_tag,
  output logic [2:0]           s2_type,
  output logic [SEQ_BITS-1:0]  s2_number,
  output logic [2:0]           s2_class,
  output logic                 s2_long,

  // Window state
  output logic                 window_known,
  output logic [SEQ_BITS-1:0]  window_oldest,
  output logic [SEQ_BITS-1:0]  window_next,

  // Counter events
  output logic                 rx_frame_event,
  output logic                 parity_error_event,
  output logic                 rx_error_event,
  output logic                 overflow_event,
  output logic                 retransmission_event,
  output logic                 out_of_window_event
);

  // STAGE 1: READ
  // The FIFO offers no first word while rd_hold is up, and holds are only
  // raised between frames, so the gating here never splits a live frame.
  logic read_open;

  assign rd_enable = rd_valid & ~rd_hold;
  assign read_open_next = rd_enable ? ~rd_word.last : read_open;

  logic [DATA_BITS-1:0] s1_data;
  word_tag_t            s1_tag;
  word_tag_t            read_tag;

  always_comb begin
    read_tag = '0;
    read_tag.valid = 1'b1;
    read_tag.first = rd_word.first;
    read_tag.last = rd_word.last;
    read_tag.empty = rd_word.last ? rd_word.empty : 5'd0;
    read_tag.data_bytes = rd_word.data_bytes;
    read_tag.error = rd_word.last & rd_word.error;
    read_tag.runt = rd_word.first & rd_word.last & (rd_word.empty > 5'(BYTE_COUNT - MIN_FRAME_BYTES));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_tag <= '0;
    end else if (rd_enable) begin
      s1_tag <= read_tag;
    end else if (gap_valid) begin
      s1_tag <= gap_tag;
    end else begin
      s1_tag <= '0;
    end
  end

  assign s1_last = s1_tag.last;

  // The data select comes from the insert buffer's flops, not from the FIFO
  always_ff @(posedge clk) begin
    s1_data <= gap_valid ? gap_data : rd_word.data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_open <= 1'b0;
    end else begin
      read_open <= read_open_next;
    end
  end

  // PARITY OVER THE WORDS READ
  // The all-zero end word of a frame cut short carries no parity error, so the
  // flag is kept over the words read ahead of it.
  logic read_parity_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_parity_error <= 1'b0;
    end else if (rd_enable) begin
      read_parity_error <= ~rd_word.last & (read_parity_error | rd_word.parity_error);
    end
  end

  // Receive-side tags arrive on the last word of a frame
  always_ff @(posedge clk) begin
    if (rst) begin
      read_first <= 1'b0;
      parity_error_event <= 1'b0;
      rx_error_event <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      read_first <= rd_enable & rd_word.first;
      parity_error_event <= rd_enable & rd_word.last & (read_parity_error | rd_word.parity_error);
      rx_error_event <= rd_enable & rd_word.last & rd_word.rx_error;
      overflow_event <= rd_enable & rd_word.last & rd_word.overflow;
    end
  end

  // STAGE 2: PARSE
  logic [2:0]          frame_type;
  logic [SEQ_BITS-1:0] seq;
  logic [SEQ_BITS-1:0] ack;
  logic [15:0]         length;
  logic                classify;
  logic                class_new;
  logic                class_retransmission;
  logic                class_out_of_window;

  assign frame_type = s1_data[2:0];
  assign seq = s1_data[31:16];
  assign ack = s1_data[47:32];
  assign length = s1_data[63:48];

  // Frames shorter than 12 bytes carry no usable header, so they are not classed
  assign classify = s1_tag.valid & s1_tag.first & ~s1_tag.inserted & ~s1_tag.runt & (frame_type == TYPE_DATA);

  lire_retry_window u_retry_window (
    .clk                  (clk),
    .rst                  (rst),
    .classify             (classify),
    .seq                  (seq),
    .class_new            (class_new),
    .class_retransmission (class_retransmission),
    .class_out_of_window  (class_out_of_window),
    .partner_in_valid     (partner_in_valid),
    .partner_in_ack       (partner_in_ack),
    .known                (window_known),
    .oldest               (window_oldest),
    .next                 (window_next)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_tag <= '0;
      s2_class <= '0;
    end else begin
      s2_tag <= s1_tag;
      if (classify) begin
        s2_class[CLASS_NEW] <= class_new;
        s2_class[CLASS_RETRANSMISSION] <= class_retransmission;
        s2_class[CLASS_OUT_OF_WINDOW] <= class_out_of_window;
      end else begin
        s2_class <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    s2_data <= s1_data;
    s2_type <= frame_type;
    s2_number <= (frame_type == TYPE_ACK || frame_type == TYPE_NAK) ? ack : seq;
    s2_long <= length > 16'(STORE_MAX_BYTES);
  end

  assign rx_frame_event = read_first;
  assign retransmission_event = s2_class[CLASS_RETRANSMISSION];
  assign out_of_window_event = s2_class[CLASS_OUT_OF_WINDOW];

endmodule

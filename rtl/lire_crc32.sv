// FCS restamp and check of every outgoing frame, pipeline stages 6 to 9.
module lire_crc32
  import lire_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // Word after the insertion merge
  input  logic [DATA_BITS-1:0] in_data,
  input  word_tag_t            in_tag,
  input  logic [BYTE_COUNT-1:0] in_keep,  // bytes before the FCS

  // Word for the launch flops
  output logic [DATA_BITS-1:0] out_data,
  output logic                 out_start,
  output logic                 out_end,
  output logic [4:0]           out_empty,
  output logic                 out_error,

  // Frames leaving the port
  output logic                 tx_frame_event,
  output logic                 inserted_event,
  output logic                 fcs_error_event,
  output logic                 partner_out_valid,
  output logic [SEQ_BITS-1:0]  partner_out_ack
);

  localparam int GROUPS = 4;
  localparam int GROUP_BITS = DATA_BITS / GROUPS;

  // MATRICES
  // Row i of a matrix (bits 32 i and up) marks the input bits whose XOR gives
  // output bit i.
  function automatic logic [31:0] advance(input logic [31:0] state, input int bits);
    logic [31:0] value;
    value = state;
    for (int n = 0; n < bits; n++) begin
      value = value[0] ? ((value >> 1) ^ CRC_POLY) : (value >> 1);
    end
    return value;
  endfunction

  function automatic logic [31:0] retreat(input logic [31:0] state, input int bits);
    logic [31:0] value;
    value = state;
    for (int n = 0; n < bits; n++) begin
      value = value[31] ? {value[30:0] ^ CRC_POLY[30:0], 1'b1} : {value[30:0], 1'b0};
    end
    return value;
  endfunction

  function automatic logic [32*32-1:0] state_rows(input int bits, input logic backward);
    logic [32*32-1:0] rows;
    logic [31:0] column;
    for (int j = 0; j < 32; j++) begin
      column = backward ? retreat(32'd1 << j, bits) : advance(32'd1 << j, bits);
      for (int i = 0; i < 32; i++) begin
        rows[32*i + j] = column[i];
      end
    end
    return rows;
  endfunction

  function automatic logic [32*DATA_BITS-1:0] data_rows();
    logic [32*DATA_BITS-1:0] rows;
    logic [31:0] column;
    for (int n = 0; n < DATA_BITS; n++) begin
      column = advance(CRC_POLY, DATA_BITS - 1 - n);
      for (int i = 0; i < 32; i++) begin
        rows[DATA_BITS*i + n] = column[i];
      end
    end
    return rows;
  endfunction

  function automatic logic [31:0] multiply(input logic [32*32-1:0] rows, input logic [31:0] value);
    logic [31:0] product;
    for (int i = 0; i < 32; i++) begin
      product[i] = ^(rows[32*i +: 32] & value);
    end
    return product;
  endfunction

  // Zone of the FCS bytes in a word: from its first byte after the data up to
  // the end of the frame, or four bytes on when the FCS runs into the next word.
  function automatic logic [BYTE_COUNT-1:0] fcs_zone(input logic last, input logic [4:0] empty,
                                                      input logic [5:0] data_bytes);
    logic [5:0] limit;
    logic [BYTE_COUNT-1:0] zone;
    if (last) begin
      limit = 6'd32 - {1'b0, empty};
    end else if (data_bytes > 6'd28) begin
      limit = 6'd32;
    end else begin
      limit = data_bytes + 6'd4;
    end
    for (int p = 0; p < BYTE_COUNT; p++) begin
      zone[p] = (6'(p) >= data_bytes) && (6'(p) < limit);
    end
    return zone;
  endfunction

  localparam logic [32*32-1:0] WORD_STEP = state_rows(DATA_BITS, 1'b0);
  localparam logic [32*DATA_BITS-1:0] DATA_TERM = data_rows();
  localparam logic [32*32-1:0] STEP_1_BYTE = state_rows(8, 1'b0);
  localparam logic [32*32-1:0] STEP_2_BYTES = state_rows(16, 1'b0);
  localparam logic [32*32-1:0] STEP_4_BYTES = state_rows(32, 1'b0);
  localparam logic [32*32-1:0] BACK_32_BYTES = state_rows(256, 1'b1);
  localparam logic [32*32-1:0] BACK_24_BYTES = state_rows(192, 1'b1);
  localparam logic [32*32-1:0] BACK_16_BYTES = state_rows(128, 1'b1);
  localparam logic [32*32-1:0] BACK_8_BYTES = state_rows(64, 1'b1);

  // STAGE 6: DATA TERM, FIRST HALF
  // A word's bytes after its data are masked out, so the last data word gives
  // the CRC of the frame followed by zero bytes. Stage 9 takes those back out.
  logic [DATA_BITS-1:0]        keep_bits;
  logic [DATA_BITS-1:0]        masked;
  logic [GROUPS-1:0][31:0]     partial;
  logic                        fold_in;
  logic                        folded;

  always_comb begin
    for (int p = 0; p < BYTE_COUNT; p++) begin
      keep_bits[8*p +: 8] = {8{in_keep[p]}};
    end
  end

  assign masked = in_data & keep_bits;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar i = 0; i < 32; i++) begin : g_bit
      assign partial[g][i] = ^(masked[g*GROUP_BITS +: GROUP_BITS] & DATA_TERM[DATA_BITS*i + g*GROUP_BITS +: GROUP_BITS]);
    end
  end

  // The fold word is the first word of a frame with fewer than 32 data bytes
  assign fold_in = in_tag.valid && (in_tag.data_bytes < 6'd32) && (in_tag.first || !folded);

  always_ff @(posedge clk) begin
    if (rst) begin
      folded <= 1'b0;
    end else if (in_tag.valid) begin
      folded <= fold_in | (folded & ~in_tag.first);
    end
  end

  logic [DATA_BITS-1:0]    s6_data;
  word_tag_t               s6_tag;
  logic                    s6_fold;
  logic [GROUPS-1:0][31:0] s6_partial;

  always_ff @(posedge clk) begin
    if (rst) begin
      s6_tag <= '0;
      s6_fold <= 1'b0;
    end else begin
      s6_tag <= in_tag;
      s6_fold <= fold_in;
    end
  end

  always_ff @(posedge clk) begin
    s6_data <= in_data;
    s6_partial <= partial;
  end

  // STAGE 7: STATE LOOP
  // Only the state term sits in the loop. A first word starts from all ones.
  logic [31:0] state_in;
  logic [31:0] state_next;
  logic [31:0] crc_state;

  assign state_in = crc_state | {32{s6_tag.first}};

  always_comb begin
    state_next = multiply(WORD_STEP, state_in);
    for (int g = 0; g < GROUPS; g++) begin
      state_next = state_next ^ s6_partial[g];
    end
  end

  always_ff @(posedge clk) begin
    crc_state <= state_next;
  end

  logic [DATA_BITS-1:0] s7_data;
  word_tag_t            s7_tag;
  logic                 s7_fold;

  always_ff @(posedge clk) begin
    if (rst) begin
      s7_tag <= '0;
      s7_fold <= 1'b0;
    end else begin
      s7_tag <= s6_tag;
      s7_fold <= s6_fold;
    end
  end

  always_ff @(posedge clk) begin
    s7_data <= s6_data;
  end

  // STAGE 8: FOLD, FORWARD STEPS
  // With k data bytes in the fold word the state holds the frame CRC advanced
  // by 32 - k zero bytes. It is stepped forward by k mod 8 bytes here and back
  // by 32 - 8 * (k / 8) bytes in stage 9.
  logic [2:0]  fold_bytes;
  logic [31:0] step_1;
  logic [31:0] step_2;
  logic [31:0] step_4;
  logic [31:0] fold_state;

  assign fold_bytes = s7_tag.data_bytes[2:0];
  assign step_1 = fold_bytes[0] ? multiply(STEP_1_BYTE, crc_state) : crc_state;
  assign step_2 = fold_bytes[1] ? multiply(STEP_2_BYTES, step_1) : step_1;
  assign step_4 = fold_bytes[2] ? multiply(STEP_4_BYTES, step_2) : step_2;

  always_ff @(posedge clk) begin
    fold_state <= step_4;
  end

  logic [DATA_BITS-1:0] s8_data;
  word_tag_t            s8_tag;
  logic                 s8_fold;

  always_ff @(posedge clk) begin
    if (rst) begin
      s8_tag <= '0;
      s8_fold <= 1'b0;
    end else begin
      s8_tag <= s7_tag;
      s8_fold <= s7_fold;
    end
  end

  always_ff @(posedge clk) begin
    s8_data <= s7_data;
  end

  // STAGE 9: FOLD, BACK STEP AND FCS INSERT
  logic [3:0][31:0] back_options;
  logic [31:0]      frame_crc;
  logic [31:0]      fcs;
  logic [1:0]       rotation;
  logic [31:0]      fold_pattern;
  logic [31:0]      fcs_pattern;
  logic [31:0]      word_pattern;
  logic [BYTE_COUNT-1:0] zone_8;

  assign back_options[0] = multiply(BACK_32_BYTES, fold_state);
  assign back_options[1] = multiply(BACK_24_BYTES, fold_state);
  assign back_options[2] = multiply(BACK_16_BYTES, fold_state);
  assign back_options[3] = multiply(BACK_8_BYTES, fold_state);
  assign frame_crc = back_options[s8_tag.data_bytes[4:3]];
  assign fcs = ~frame_crc;

  // FCS byte j sits at frame byte k + j, so byte lane q of every word carries
  // FCS byte (q - k) mod 4.
  assign rotation = s8_tag.data_bytes[1:0];

  always_comb begin
    logic [1:0] source;
    for (int q = 0; q < 4; q++) begin
      source = 2'(q) - rotation;
      fold_pattern[8*q +: 8] = fcs[8*source +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (s8_fold) begin
      fcs_pattern <= fold_pattern;
    end
  end

  // The all-zero end word of a frame cut short has the whole word as its zone.
  // Apply never sets its restamp flag, so only the check at launch uses that zone.
  assign word_pattern = s8_fold ? fold_pattern : fcs_pattern;
  assign zone_8 = fcs_zone(s8_tag.last, s8_tag.empty, s8_tag.data_bytes);

  logic [DATA_BITS-1:0] data_9;
  word_tag_t            tag_9;

  always_comb begin
    for (int p = 0; p < BYTE_COUNT; p++) begin
      if (!s8_tag.valid) begin
        data_9[8*p +: 8] = 8'd0;
      end else if (s8_tag.restamp && zone_8[p]) begin
        data_9[8*p +: 8] = word_pattern[8*(p % 4) +: 8];
      end else begin
        data_9[8*p +: 8] = s8_data[8*p +: 8];
      end
    end
    tag_9 = s8_tag;
    tag_9.first = s8_tag.valid & s8_tag.first;
    tag_9.last = s8_tag.valid & s8_tag.last;
    tag_9.empty = tag_9.last ? s8_tag.empty : 5'd0;
    tag_9.error = tag_9.last & s8_tag.error;
  end

  logic [DATA_BITS-1:0] s9_data;
  // The restamp flag is spent at stage 9
  /* verilator lint_off UNUSEDSIGNAL */
  word_tag_t            s9_tag;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (rst) begin
      s9_tag <= '0;
    end else begin
      s9_tag <= tag_9;
    end
  end

  always_ff @(posedge clk) begin
    s9_data <= data_9;
  end

  assign out_data = s9_data;
  assign out_start = s9_tag.first;
  assign out_end = s9_tag.last;
  assign out_empty = s9_tag.empty;
  assign out_error = s9_tag.error;

  // CHECK AT LAUNCH
  logic [BYTE_COUNT-1:0] zone_9;
  logic [BYTE_COUNT-1:0] byte_wrong;
  logic                  frame_bad;
  logic                  frame_bad_now;
  logic [2:0]            frame_type;
  logic [2:0]            type_now;
  logic [SEQ_BITS-1:0]   frame_ack;
  logic [SEQ_BITS-1:0]   ack_now;
  logic                  acknowledges;

  assign zone_9 = fcs_zone(s9_tag.last, s9_tag.empty, s9_tag.data_bytes);

  always_comb begin
    for (int p = 0; p < BYTE_COUNT; p++) begin
      byte_wrong[p] = zone_9[p] && (s9_data[8*p +: 8] != fcs_pattern[8*(p % 4) +: 8]);
    end
  end

  assign frame_bad_now = s9_tag.runt | (|byte_wrong) | (frame_bad & ~s9_tag.first);
  assign type_now = s9_tag.first ? s9_data[2:0] : frame_type;
  assign ack_now = s9_tag.first ? s9_data[47:32] : frame_ack;
  assign acknowledges = (type_now == TYPE_ACK) || (type_now == TYPE_NAK);

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_bad <= 1'b0;
    end else if (s9_tag.valid) begin
      frame_bad <= frame_bad_now;
    end
  end

  always_ff @(posedge clk) begin
    if (s9_tag.first) begin
      frame_type <= s9_data[2:0];
      frame_ack <= s9_data[47:32];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_frame_event <= 1'b0;
      inserted_event <= 1'b0;
      fcs_error_event <= 1'b0;
      partner_out_valid <= 1'b0;
    end else begin
      tx_frame_event <= s9_tag.last;
      inserted_event <= s9_tag.last & s9_tag.inserted;
      fcs_error_event <= s9_tag.last & frame_bad_now;
      partner_out_valid <= s9_tag.last & ~frame_bad_now & ~s9_tag.error & acknowledges;
    end
  end

  always_ff @(posedge clk) begin
    if (s9_tag.last) begin
      partner_out_ack <= ack_now;
    end
  end

endmodule

// Apply stage of the port pipeline: drop, corrupt, store tap and insertion into removed frames.
module lire_impair
  import lire_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,

  // Words from the parse stage
  input  logic                                 s1_last,
  input  logic [DATA_BITS-1:0]                 s2_data,
  input  word_tag_t                            s2_tag,

  // Stage 4 decision
  input  logic                                 s4_live_first,
  input  logic                                 s4_remove,
  input  logic                                 s4_store,
  input  logic                                 s4_hold,
  input  logic                                 s4_corrupt,
  input  logic [RULE_COUNT-1:0]                s4_winner,
  input  logic [SENT_BITS-1:0]                 s4_sent,

  // Rule registers used at apply
  input  logic [RULE_COUNT-1:0]                rule_restamp,
  input  logic [RULE_COUNT-1:0][7:0]           rule_release,
  input  logic [RULE_COUNT-1:0][10:0]          rule_word,
  input  logic [RULE_COUNT-1:0][2:0]           rule_lane,
  input  logic [RULE_COUNT-1:0][31:0]          rule_mask,

  // Removed frame that may carry a stored one
  input  logic [3:0]                           rd_span,
  output logic                                 s4_removed_first,
  output logic [3:0]                           s4_known_words,

  // Stored word for the slots of a removed frame
  input  logic                                 slot_valid,
  input  logic [DATA_BITS-1:0]                 slot_data,
  input  word_tag_t                            slot_tag,
  input  logic [BYTE_COUNT-1:0]                slot_keep,

  // Store tap
  output logic                                 store_valid,
  output logic                                 store_first,
  output logic                                 store_last,
  output logic [DATA_BITS-1:0]                 store_data,
  output logic [4:0]                           store_empty,
  output logic                                 store_error,
  output logic [SENT_BITS-1:0]                 store_release_at,
  output logic                                 store_abort,

  // Word after the merge, for the CRC stages
  output logic [DATA_BITS-1:0]                 merged_data,
  output word_tag_t                            merged_tag,
  output logic [BYTE_COUNT-1:0]                merged_keep
);

  // STAGES 3 AND 4: WORD DELAY
  logic [DATA_BITS-1:0] s3_data;
  word_tag_t            s3_tag;
  logic [DATA_BITS-1:0] s4_data;
  word_tag_t            s4_tag;
  logic [3:0]           known_words;

  // Length known for a frame whose first word is at stage 4: exact if its end
  // is already behind it here, else its words in stages 4 to 1 and the ones
  // the FIFO shows from its head, which is the frame's fifth word.
  always_comb begin
    if (s4_tag.last) begin
      known_words = 4'd1;
    end else if (s3_tag.last) begin
      known_words = 4'd2;
    end else if (s2_tag.last) begin
      known_words = 4'd3;
    end else if (s1_last) begin
      known_words = 4'd4;
    end else begin
      known_words = rd_span + 4'd4;
    end
  end

  assign s4_known_words = known_words;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_tag <= '0;
      s4_tag <= '0;
    end else begin
      s3_tag <= s2_tag;
      s4_tag <= s3_tag;
    end
  end

  always_ff @(posedge clk) begin
    s3_data <= s2_data;
    s4_data <= s3_data;
  end

  assign s4_removed_first = s4_live_first & s4_remove;

  // The FIFO's all-zero end word of a frame cut short is the only last word
  // with no data bytes and empty 0 (a full end word has 28). It is marked a
  // stage ahead so that apply never corrupts or restamps it.
  logic s4_zero_end;

  always_ff @(posedge clk) begin
    s4_zero_end <= s3_tag.last & (s3_tag.data_bytes == 6'd0) & (s3_tag.empty == 5'd0);
  end

  // STAGE 5: APPLY
  // The rule's apply fields are read once, with the frame's first word, and
  // kept for the rest of the frame.
  logic                        winner_restamp;
  logic [7:0]                  winner_release;
  logic [10:0]                 winner_word;
  logic [2:0]                  winner_lane;
  logic [31:0]                 winner_mask;

  always_comb begin
    winner_restamp = 1'b0;
    winner_release = '0;
    winner_word = '0;
    winner_lane = '0;
    winner_mask = '0;
    for (int r = 0; r < RULE_COUNT; r++) begin
      if (s4_winner[r]) begin
        winner_restamp = winner_restamp | rule_restamp[r];
        winner_release = winner_release | rule_release[r];
        winner_word = winner_word | rule_word[r];
        winner_lane = winner_lane | rule_lane[r];
        winner_mask = winner_mask | rule_mask[r];
      end
    end
  end

  logic                       frame_remove;
  logic                       frame_store;
  logic                       frame_corrupt;
  logic                       frame_restamp;
  logic [10:0]                frame_word;
  logic [2:0]                 frame_lane;
  logic [31:0]                frame_mask;
  logic [WORD_INDEX_BITS-1:0] frame_index;

  logic                       live;
  logic                       remove_now;
  logic                       store_now;
  logic                       corrupt_now;
  logic                       restamp_now;
  logic [2:0]                 lane_now;
  logic [31:0]                mask_now;
  logic [WORD_INDEX_BITS-1:0] index_now;
  logic                       first_hit;
  logic                       hit;

  assign live = s4_tag.valid & ~s4_tag.inserted;
  assign remove_now = s4_live_first ? s4_remove : frame_remove;
  assign store_now = s4_live_first ? s4_store : frame_store;
  assign corrupt_now = s4_live_first ? s4_corrupt : frame_corrupt;
  assign restamp_now = s4_live_first ? winner_restamp : frame_restamp;
  assign lane_now = s4_live_first ? winner_lane : frame_lane;
  assign mask_now = s4_live_first ? winner_mask : frame_mask;
  assign index_now = s4_tag.first ? '0 : frame_index;

  // The first word's hit takes a flag per rule, to keep the winner's word
  // number out of the compare in the cycle the winner is known.
  always_comb begin
    first_hit = 1'b0;
    for (int r = 0; r < RULE_COUNT; r++) begin
      first_hit = first_hit | (s4_winner[r] & (rule_word[r] == 11'd0));
    end
  end

  assign hit = s4_live_first ? (s4_corrupt & first_hit)
                             : (live & frame_corrupt & ~s4_zero_end & (frame_index == {1'b0, frame_word}));

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_remove <= 1'b0;
      frame_store <= 1'b0;
      frame_corrupt <= 1'b0;
      frame_index <= '0;
    end else if (live) begin
      frame_remove <= remove_now;
      frame_store <= store_now;
      frame_corrupt <= corrupt_now;
      if (index_now != '1) begin
        frame_index <= index_now + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s4_live_first) begin
      frame_restamp <= winner_restamp;
      frame_word <= winner_word;
      frame_lane <= winner_lane;
      frame_mask <= winner_mask;
    end
  end

  logic [DATA_BITS-1:0]  s5_data;
  word_tag_t             s5_tag;
  logic                  s5_removed;
  logic [BYTE_COUNT-1:0] s5_keep;  // bytes before the FCS

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANE_COUNT; l++) begin
      s5_data[32*l +: 32] <= s4_data[32*l +: 32] ^ ((hit && lane_now == 3'(l)) ? mask_now : 32'd0);
    end
    for (int p = 0; p < BYTE_COUNT; p++) begin
      s5_keep[p] <= 6'(p) < s4_tag.data_bytes;
    end
  end

  word_tag_t tag_5;

  always_comb begin
    tag_5 = s4_tag;
    tag_5.restamp = live & corrupt_now & restamp_now & ~s4_zero_end;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_tag <= '0;
      s5_removed <= 1'b0;
    end else begin
      s5_tag <= tag_5;
      s5_removed <= live & remove_now;
    end
  end

  // STORE TAP
  // Store words leave from the stage 5 data register. A stored frame never
  // has a corrupt rule applied, so that register holds its bytes unchanged.
  logic [7:0] release_count;

  assign release_count = (winner_release == 8'd0) ? 8'd1 : winner_release;

  always_ff @(posedge clk) begin
    if (rst) begin
      store_valid <= 1'b0;
      store_first <= 1'b0;
      store_last <= 1'b0;
      store_abort <= 1'b0;
    end else begin
      store_valid <= live & store_now & (index_now < WORD_INDEX_BITS'(STORE_MAX_WORDS));
      store_first <= s4_live_first & s4_store;
      store_last <= live & store_now & s4_tag.last & (index_now < WORD_INDEX_BITS'(STORE_MAX_WORDS));
      store_abort <= live & store_now & (index_now == WORD_INDEX_BITS'(STORE_MAX_WORDS));
    end
  end

  always_ff @(posedge clk) begin
    store_empty <= s4_tag.empty;
    store_error <= s4_tag.error;
    if (s4_live_first) begin
      store_release_at <= s4_sent + SENT_BITS'(s4_hold ? release_count : 8'd0);
    end
  end

  assign store_data = s5_data;

  // STAGE 6 INPUT: MERGE
  // The slots of a removed frame are idle unless a stored frame is sent in them.
  always_comb begin
    if (s5_removed) begin
      merged_data = slot_data;
      merged_tag = slot_valid ? slot_tag : '0;
      merged_keep = slot_keep;
    end else begin
      merged_data = s5_data;
      merged_tag = s5_tag;
      merged_keep = s5_keep;
    end
  end

endmodule

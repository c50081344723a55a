// Port partition: receive capture, elastic FIFO, impairment pipeline and transmit launch.
module lire_port
  import lire_pkg::*;
(
  // Receive
  input  logic [DATA_BITS-1:0]  rx_data,
  input  logic [LANE_COUNT-1:0] rx_parity,
  input  logic                  rx_start,
  input  logic                  rx_end,
  input  logic [4:0]            rx_empty,
  input  logic                  rx_error,
  input  logic                  rx_fclk,
  input  logic                  rx_rst_n,

  // Transmit
  output logic [DATA_BITS-1:0]  tx_data,
  output logic [LANE_COUNT-1:0] tx_parity,
  output logic                  tx_start,
  output logic                  tx_end,
  output logic [4:0]            tx_empty,
  output logic                  tx_error,
  output logic                  tx_fclk,

  // Core clock and reset
  input  logic                  core_clk,
  input  logic                  core_reset_n,       // synchronized by the top

  // Test
  input  logic                  scan_clk,
  input  logic                  scan_en,
  input  logic                  scan_mode,
  // Scan inputs are connected when the chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]            scan_out,

  // Register bus
  input  logic                  reg_valid,
  input  logic                  reg_write,
  input  logic [REG_ADDR_BITS-1:0] reg_addr,
  input  logic [31:0]           reg_wdata,
  input  logic [3:0]            reg_wstrb,
  output logic [31:0]           reg_rdata,

  // Store to the replay buffer
  output logic                  store_valid,
  output logic                  store_first,
  output logic                  store_last,
  output logic [DATA_BITS-1:0]  store_data,
  output logic [4:0]            store_empty,
  output logic                  store_error,
  output logic [SENT_BITS-1:0]  store_release_at,
  output logic                  store_abort,
  input  logic                  credit_return,

  // Stored frames sent again
  input  logic                  insert_desc_valid,
  input  logic [3:0]            insert_desc_words,
  input  logic [4:0]            insert_desc_empty,
  input  logic                  insert_desc_error,
  input  logic [SENT_BITS-1:0]  insert_desc_release_at,
  input  logic                  insert_valid,
  input  logic [3:0]            insert_index,
  input  logic [DATA_BITS-1:0]  insert_data,
  input  logic                  insert_coming,
  input  logic [3:0]            insert_coming_index,
  output logic                  insert_take,

  // Acknowledgements to and from the reverse port
  output logic                  partner_out_valid,
  output logic [SEQ_BITS-1:0]   partner_out_ack,
  input  logic                  partner_in_valid,
  input  logic [SEQ_BITS-1:0]   partner_in_ack,

  // Counter pulses (named event_pulse because event is a keyword)
  output logic [EVENT_COUNT-1:0] event_pulse
);

  assign scan_out = '0;

  // CLOCKS AND RESETS
  logic rx_clk;
  logic rx_rst_n_sync;
  logic rx_rst;
  logic rst;

  lire_clock_select u_rx_clock_select (
    .clk_func  (rx_fclk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (rx_clk)
  );

  lire_reset_sync u_rx_reset_sync (
    .clk         (rx_clk),
    .rst_n_async (rx_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (rx_rst_n_sync)
  );

  assign rx_rst = ~rx_rst_n_sync;

  // Not synchronized again here, so that every copy of TIME leaves reset on the top's edge.
  assign rst = ~core_reset_n;

  // RECEIVE AND FIFO
  logic       wr_valid;
  fifo_word_t wr_word;
  logic       rd_valid;
  fifo_word_t rd_word;
  logic [3:0] rd_span;
  logic [4:0] rd_room;
  logic       rd_enable;
  logic       rd_hold;
  logic       rd_in_reset;

  lire_rx_capture u_rx_capture (
    .clk       (rx_clk),
    .rst       (rx_rst),
    .rx_data   (rx_data),
    .rx_parity (rx_parity),
    .rx_start  (rx_start),
    .rx_end    (rx_end),
    .rx_empty  (rx_empty),
    .rx_error  (rx_error),
    .wr_valid  (wr_valid),
    .wr_word   (wr_word)
  );

  lire_elastic_fifo u_elastic_fifo (
    .wr_clk      (rx_clk),
    .wr_reset    (rx_rst),
    .wr_valid    (wr_valid),
    .wr_word     (wr_word),
    .rd_clk      (core_clk),
    .rd_reset    (rst),
    .scan_en     (scan_en),
    .rd_valid    (rd_valid),
    .rd_word     (rd_word),
    .rd_span     (rd_span),
    .rd_room     (rd_room),
    .rd_enable   (rd_enable),
    .rd_hold     (rd_hold),
    .rd_in_reset (rd_in_reset)
  );

  // REGISTERS
  logic                                impair_enable;
  logic [RULE_COUNT-1:0]               rule_enable;
  logic [RULE_COUNT-1:0][7:0]          rule_type_mask;
  logic [RULE_COUNT-1:0][2:0]          rule_class_mask;
  logic [RULE_COUNT-1:0][SEQ_BITS-1:0] rule_seq_low;
  logic [RULE_COUNT-1:0][SEQ_BITS-1:0] rule_seq_high;
  logic [RULE_COUNT-1:0][1:0]          rule_action;
  logic [RULE_COUNT-1:0][15:0]         rule_nth;
  logic [RULE_COUNT-1:0]               rule_count_clear;
  logic [RULE_COUNT-1:0]               rule_restamp;
  logic [RULE_COUNT-1:0][7:0]          rule_release;
  logic [RULE_COUNT-1:0][10:0]         rule_word;
  logic [RULE_COUNT-1:0][2:0]          rule_lane;
  logic [RULE_COUNT-1:0][31:0]         rule_mask;
  logic [6:0]                          credits;
  logic [SENT_BITS-1:0]                sent_count;
  logic                                window_known;
  logic [SEQ_BITS-1:0]                 window_oldest;
  logic [SEQ_BITS-1:0]                 window_next;
  logic                                read_first;

  lire_port_regs u_port_regs (
    .clk              (core_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_wstrb        (reg_wstrb),
    .reg_rdata        (reg_rdata),
    .credits          (credits),
    .window_known     (window_known),
    .window_oldest    (window_oldest),
    .window_next      (window_next),
    .read_first       (read_first),
    .impair_enable    (impair_enable),
    .rule_enable      (rule_enable),
    .rule_type_mask   (rule_type_mask),
    .rule_class_mask  (rule_class_mask),
    .rule_seq_low     (rule_seq_low),
    .rule_seq_high    (rule_seq_high),
    .rule_action      (rule_action),
    .rule_nth         (rule_nth),
    .rule_count_clear (rule_count_clear),
    .rule_restamp     (rule_restamp),
    .rule_release     (rule_release),
    .rule_word        (rule_word),
    .rule_lane        (rule_lane),
    .rule_mask        (rule_mask)
  );

  // STAGES 1 AND 2: READ AND PARSE
  logic                 read_open_next;
  logic                 gap_valid;
  logic [DATA_BITS-1:0] send_data;
  word_tag_t            send_tag;
  logic [BYTE_COUNT-1:0] send_keep;
  logic                 s1_last;
  logic [DATA_BITS-1:0] s2_data;
  word_tag_t            s2_tag;
  logic [2:0]           s2_type;
  logic [SEQ_BITS-1:0]  s2_number;
  logic [2:0]           s2_class;
  logic                 s2_long;

  lire_frame_parser u_frame_parser (
    .clk                  (core_clk),
    .rst                  (rst),
    .rd_valid             (rd_valid),
    .rd_word              (rd_word),
    .rd_hold              (rd_hold),
    .rd_enable            (rd_enable),
    .read_open_next       (read_open_next),
    .read_first           (read_first),
    .gap_valid            (gap_valid),
    .gap_data             (send_data),
    .gap_tag              (send_tag),
    .partner_in_valid     (partner_in_valid),
    .partner_in_ack       (partner_in_ack),
    .s1_last              (s1_last),
    .s2_data              (s2_data),
    .s2_tag               (s2_tag),
    .s2_type              (s2_type),
    .s2_number            (s2_number),
    .s2_class             (s2_class),
    .s2_long              (s2_long),
    .window_known         (window_known),
    .window_oldest        (window_oldest),
    .window_next          (window_next),
    .rx_frame_event       (event_pulse[EVENT_RX_FRAMES]),
    .parity_error_event   (event_pulse[EVENT_PARITY_ERRORS]),
    .rx_error_event       (event_pulse[EVENT_RX_ERRORS]),
    .overflow_event       (event_pulse[EVENT_FIFO_OVERFLOWS]),
    .retransmission_event (event_pulse[EVENT_RETRANSMISSIONS]),
    .out_of_window_event  (event_pulse[EVENT_OUT_OF_WINDOW])
  );

  // STAGES 3 AND 4: MATCH AND SELECT
  logic                  s4_live_first;
  logic                  s4_remove;
  logic                  s4_store;
  logic                  s4_hold;
  logic                  s4_corrupt;
  logic [RULE_COUNT-1:0] s4_winner;
  logic [SENT_BITS-1:0]  s4_sent;

  lire_rule_engine u_rule_engine (
    .clk                  (core_clk),
    .rst                  (rst),
    .s2_live_first        (s2_tag.valid & s2_tag.first & ~s2_tag.inserted),
    .s2_runt              (s2_tag.runt),
    .s2_type              (s2_type),
    .s2_number            (s2_number),
    .s2_class             (s2_class),
    .s2_long              (s2_long),
    .impair_enable        (impair_enable),
    .rule_enable          (rule_enable),
    .rule_type_mask       (rule_type_mask),
    .rule_class_mask      (rule_class_mask),
    .rule_seq_low         (rule_seq_low),
    .rule_seq_high        (rule_seq_high),
    .rule_action          (rule_action),
    .rule_nth             (rule_nth),
    .rule_count_clear     (rule_count_clear),
    .credit_return        (credit_return),
    .credits              (credits),
    .store_last           (store_last),
    .sent_count           (sent_count),
    .s4_live_first        (s4_live_first),
    .s4_remove            (s4_remove),
    .s4_store             (s4_store),
    .s4_hold              (s4_hold),
    .s4_corrupt           (s4_corrupt),
    .s4_winner            (s4_winner),
    .s4_sent              (s4_sent),
    .dropped_event        (event_pulse[EVENT_DROPPED]),
    .corrupted_event      (event_pulse[EVENT_CORRUPTED]),
    .duplicated_event     (event_pulse[EVENT_DUPLICATED]),
    .held_event           (event_pulse[EVENT_HELD]),
    .skipped_long_event   (event_pulse[EVENT_SKIPPED_LONG]),
    .skipped_credit_event (event_pulse[EVENT_SKIPPED_CREDIT])
  );

  // STAGE 5: APPLY, AND THE INSERTION MERGE
  logic                 s4_removed_first;
  logic [3:0]           s4_known_words;
  logic                 slot_valid;
  logic [DATA_BITS-1:0] merged_data;
  word_tag_t            merged_tag;
  logic [BYTE_COUNT-1:0] merged_keep;

  lire_impair u_impair (
    .clk              (core_clk),
    .rst              (rst),
    .s1_last          (s1_last),
    .s2_data          (s2_data),
    .s2_tag           (s2_tag),
    .s4_live_first    (s4_live_first),
    .s4_remove        (s4_remove),
    .s4_store         (s4_store),
    .s4_hold          (s4_hold),
    .s4_corrupt       (s4_corrupt),
    .s4_winner        (s4_winner),
    .s4_sent          (s4_sent),
    .rule_restamp     (rule_restamp),
    .rule_release     (rule_release),
    .rule_word        (rule_word),
    .rule_lane        (rule_lane),
    .rule_mask        (rule_mask),
    .rd_span          (rd_span),
    .s4_removed_first (s4_removed_first),
    .s4_known_words   (s4_known_words),
    .slot_valid       (slot_valid),
    .slot_data        (send_data),
    .slot_tag         (send_tag),
    .slot_keep        (send_keep),
    .store_valid      (store_valid),
    .store_first      (store_first),
    .store_last       (store_last),
    .store_data       (store_data),
    .store_empty      (store_empty),
    .store_error      (store_error),
    .store_release_at (store_release_at),
    .store_abort      (store_abort),
    .merged_data      (merged_data),
    .merged_tag       (merged_tag),
    .merged_keep      (merged_keep)
  );

  assign event_pulse[EVENT_STORE_ABANDONED] = store_abort;

  // INSERT BUFFER
  lire_insert_buffer u_insert_buffer (
    .clk                    (core_clk),
    .rst                    (rst),
    .scan_en                (scan_en),
    .insert_desc_valid      (insert_desc_valid),
    .insert_desc_words      (insert_desc_words),
    .insert_desc_empty      (insert_desc_empty),
    .insert_desc_error      (insert_desc_error),
    .insert_desc_release_at (insert_desc_release_at),
    .insert_valid           (insert_valid),
    .insert_index           (insert_index),
    .insert_data            (insert_data),
    .insert_coming          (insert_coming),
    .insert_coming_index    (insert_coming_index),
    .insert_take            (insert_take),
    .sent_count             (sent_count),
    .read_open_next         (read_open_next),
    .rd_room                (rd_room),
    .rd_in_reset            (rd_in_reset),
    .rd_hold                (rd_hold),
    .gap_valid              (gap_valid),
    .removed_first          (s4_removed_first),
    .known_words            (s4_known_words),
    .slot_valid             (slot_valid),
    .send_data              (send_data),
    .send_tag               (send_tag),
    .send_keep              (send_keep)
  );

  // STAGES 6 TO 9: CRC, FCS INSERT AND CHECK
  logic [DATA_BITS-1:0] word_data;
  logic                 word_start;
  logic                 word_end;
  logic [4:0]           word_empty;
  logic                 word_error;

  lire_crc32 u_crc32 (
    .clk               (core_clk),
    .rst               (rst),
    .in_data           (merged_data),
    .in_tag            (merged_tag),
    .in_keep           (merged_keep),
    .out_data          (word_data),
    .out_start         (word_start),
    .out_end           (word_end),
    .out_empty         (word_empty),
    .out_error         (word_error),
    .tx_frame_event    (event_pulse[EVENT_TX_FRAMES]),
    .inserted_event    (event_pulse[EVENT_INSERTED]),
    .fcs_error_event   (event_pulse[EVENT_FCS_ERRORS]),
    .partner_out_valid (partner_out_valid),
    .partner_out_ack   (partner_out_ack)
  );

  // STAGE 10: LAUNCH
  lire_tx_launch u_tx_launch (
    .clk        (core_clk),
    .rst        (rst),
    .word_data  (word_data),
    .word_start (word_start),
    .word_end   (word_end),
    .word_empty (word_empty),
    .word_error (word_error),
    .tx_data    (tx_data),
    .tx_parity  (tx_parity),
    .tx_start   (tx_start),
    .tx_end     (tx_end),
    .tx_empty   (tx_empty),
    .tx_error   (tx_error),
    .tx_fclk    (tx_fclk)
  );

endmodule

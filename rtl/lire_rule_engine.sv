// Rule match and select stages of the port pipeline, with the store credits.
module lire_rule_engine
  import lire_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,

  // Stage 2 header
  input  logic                                s2_live_first,
  input  logic                                s2_runt,
  input  logic [2:0]                          s2_type,
  input  logic [SEQ_BITS-1:0]                 s2_number,
  input  logic [2:0]                          s2_class,
  input  logic                                s2_long,

  // Rule registers
  input  logic                                impair_enable,
  input  logic [RULE_COUNT-1:0]               rule_enable,
  input  logic [RULE_COUNT-1:0][7:0]          rule_type_mask,
  input  logic [RULE_COUNT-1:0][2:0]          rule_class_mask,
  input  logic [RULE_COUNT-1:0][SEQ_BITS-1:0] rule_seq_low,
  input  logic [RULE_COUNT-1:0][SEQ_BITS-1:0] rule_seq_high,
  input  logic [RULE_COUNT-1:0][1:0]          rule_action,
  input  logic [RULE_COUNT-1:0][15:0]         rule_nth,
  input  logic [RULE_COUNT-1:0]               rule_count_clear,

  // Store credits
  input  logic                                credit_return,
  output logic [6:0]                          credits,

  // Copy's end word stored
  input  logic                                store_last,

  // Live frames sent, counted at select
  output logic [SENT_BITS-1:0]                sent_count,

  // Stage 4 decision, valid with the first word of a live frame
  output logic                                s4_live_first,
  output logic                                s4_remove,
  output logic                                s4_store,
  output logic                                s4_hold,
  output logic                                s4_corrupt,
  output logic [RULE_COUNT-1:0]               s4_winner,
  output logic [SENT_BITS-1:0]                s4_sent,

  // Counter events
  output logic                                dropped_event,
  output logic                                corrupted_event,
  output logic                                duplicated_event,
  output logic                                held_event,
  output logic                                skipped_long_event,
  output logic                                skipped_credit_event
);

  // STAGE 3: MATCH
  logic                  tried;
  logic                  is_data;
  logic [RULE_COUNT-1:0] matched;

  assign tried = s2_live_first & ~s2_runt & impair_enable;
  assign is_data = s2_type == TYPE_DATA;

  // The range (s - low) mod 2^16 <= (high - low) mod 2^16 is low <= s <= high,
  // or s outside (high, low) when the range wraps.
  for (genvar r = 0; r < RULE_COUNT; r++) begin : g_match
    logic type_ok;
    logic class_ok;
    logic from_low;
    logic to_high;
    logic in_range;

    assign type_ok = rule_type_mask[r][s2_type];
    assign class_ok = ~is_data | (|(rule_class_mask[r] & s2_class));
    assign from_low = s2_number >= rule_seq_low[r];
    assign to_high = s2_number <= rule_seq_high[r];
    assign in_range = (rule_seq_low[r] > rule_seq_high[r]) ? (from_low | to_high) : (from_low & to_high);
    assign matched[r] = tried & rule_enable[r] & type_ok & class_ok & in_range;
  end

  logic [RULE_COUNT-1:0] s3_matched;
  logic                  s3_live_first;
  logic                  s3_long;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_matched <= '0;
      s3_live_first <= 1'b0;
    end else begin
      s3_matched <= matched;
      s3_live_first <= s2_live_first;
    end
  end

  always_ff @(posedge clk) begin
    s3_long <= s2_long;
  end

  // STAGE 4: SELECT
  // Each rule's position runs 1 to nth and the rule fires on the match that
  // finds it at nth, so no decrement sits in front of the compare.
  logic [RULE_COUNT-1:0][15:0] position;
  logic [RULE_COUNT-1:0]       fire;
  logic [RULE_COUNT-1:0]       winner;
  logic [1:0]                  action;
  logic                        fired;
  logic                        store_rule;
  logic                        no_credit;
  logic                        store;
  logic                        drop;
  logic                        corrupt;
  logic                        remove;
  logic                        credit_return_in;

  always_comb begin
    logic taken;
    taken = 1'b0;
    action = 2'd0;
    for (int r = 0; r < RULE_COUNT; r++) begin
      fire[r] = s3_matched[r] & ((position[r] == rule_nth[r]) | (rule_nth[r] == 16'd0));
      winner[r] = fire[r] & ~taken;
      taken = taken | fire[r];
      action = action | (winner[r] ? rule_action[r] : 2'd0);
    end
  end

  assign fired = |fire;
  assign store_rule = fired & ((action == ACTION_DUPLICATE) | (action == ACTION_HOLD));
  assign no_credit = credits == 7'd0;
  assign store = store_rule & ~s3_long & ~no_credit;
  assign drop = fired & (action == ACTION_DROP);
  assign corrupt = fired & (action == ACTION_CORRUPT);
  assign remove = drop | (store & (action == ACTION_HOLD));

  always_ff @(posedge clk) begin
    for (int r = 0; r < RULE_COUNT; r++) begin
      if (rst || rule_count_clear[r]) begin
        position[r] <= 16'd1;
      end else if (s3_matched[r]) begin
        position[r] <= fire[r] ? 16'd1 : position[r] + 16'd1;
      end
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return_in <= 1'b0;
      credits <= 7'(STORE_CREDITS);
    end else begin
      credit_return_in <= credit_return;
      credits <= credits - {6'd0, store} + {6'd0, credit_return_in};
    end
  end

  // SENT FRAMES
  // The count stops after 256 live frames with no copy stored whole, when every
  // queued frame is due, so the modular due test stays in range however long
  // the head waits. It still counts for eight cycles after a store and at the
  // copy's end word, where that store may still need it. A store abandoned
  // later has no frame at select in its eight cycles, so it never moves the count.
  logic [8:0] sent_since_store;  // saturates at 256
  logic [2:0] store_window;
  logic       sent_stopped;
  logic       counted;

  assign sent_stopped = sent_since_store[8] & ~s4_store & ~(|store_window) & ~store_last;
  assign counted = s3_live_first & ~remove;

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_count <= '0;
      sent_since_store <= '0;
      store_window <= '0;
    end else begin
      if (counted && !sent_stopped) begin
        sent_count <= sent_count + 1'b1;
      end

      if (store_last) begin
        sent_since_store <= '0;
      end else if (counted && !sent_since_store[8]) begin
        sent_since_store <= sent_since_store + 9'd1;
      end

      if (s4_store) begin
        store_window <= 3'd7;
      end else if (store_window != 3'd0) begin
        store_window <= store_window - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_live_first <= 1'b0;
      s4_remove <= 1'b0;
      s4_store <= 1'b0;
      s4_hold <= 1'b0;
      s4_corrupt <= 1'b0;
      dropped_event <= 1'b0;
      corrupted_event <= 1'b0;
      duplicated_event <= 1'b0;
      held_event <= 1'b0;
      skipped_long_event <= 1'b0;
      skipped_credit_event <= 1'b0;
    end else begin
      s4_live_first <= s3_live_first;
      s4_remove <= remove;
      s4_store <= store;
      s4_hold <= store & (action == ACTION_HOLD);
      s4_corrupt <= corrupt;
      dropped_event <= drop;
      corrupted_event <= corrupt;
      duplicated_event <= store & (action == ACTION_DUPLICATE);
      held_event <= store & (action == ACTION_HOLD);
      skipped_long_event <= store_rule & s3_long;
      skipped_credit_event <= store_rule & ~s3_long & no_credit;
    end
  end

  always_ff @(posedge clk) begin
    s4_winner <= winner;
    s4_sent <= sent_count;
  end

endmodule

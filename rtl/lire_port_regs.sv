// Port and rule registers behind the register bus, with the port's copy of TIME.
module lire_port_regs
  import lire_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  // Register bus
  input  logic                                reg_valid,
  input  logic                                reg_write,
  input  logic [REG_ADDR_BITS-1:0]            reg_addr,
  input  logic [31:0]                         reg_wdata,
  input  logic [3:0]                          reg_wstrb,
  output logic [31:0]                         reg_rdata,

  // Status
  input  logic [6:0]                          credits,
  input  logic                                window_known,
  input  logic [SEQ_BITS-1:0]                 window_oldest,
  input  logic [SEQ_BITS-1:0]                 window_next,
  input  logic                                read_first,

  // Fields read at match
  output logic                                impair_enable,
  output logic [RULE_COUNT-1:0]               rule_enable,
  output logic [RULE_COUNT-1:0][7:0]          rule_type_mask,
  output logic [RULE_COUNT-1:0][2:0]          rule_class_mask,
  output logic [RULE_COUNT-1:0][SEQ_BITS-1:0] rule_seq_low,
  output logic [RULE_COUNT-1:0][SEQ_BITS-1:0] rule_seq_high,

  // Fields read at select
  output logic [RULE_COUNT-1:0][1:0]          rule_action,
  output logic [RULE_COUNT-1:0][15:0]         rule_nth,
  output logic [RULE_COUNT-1:0]               rule_count_clear,

  // Fields read at apply
  output logic [RULE_COUNT-1:0]               rule_restamp,
  output logic [RULE_COUNT-1:0][7:0]          rule_release,
  output logic [RULE_COUNT-1:0][10:0]         rule_word,
  output logic [RULE_COUNT-1:0][2:0]          rule_lane,
  output logic [RULE_COUNT-1:0][31:0]         rule_mask
);

  // REGISTER MAP (word index)
  localparam logic [REG_ADDR_BITS-1:0] PORT_CTRL = 8'h00;
  localparam logic [REG_ADDR_BITS-1:0] PORT_STATUS = 8'h01;
  localparam logic [REG_ADDR_BITS-1:0] WINDOW = 8'h02;
  localparam logic [REG_ADDR_BITS-1:0] READ_STAMP = 8'h03;
  localparam logic [4:0] RULE_BLOCK = 5'd8;  // RULE_*[r] at word 0x40 + 8 r
  localparam logic [2:0] RULE_CTRL = 3'd0;
  localparam logic [2:0] RULE_SEQ = 3'd1;
  localparam logic [2:0] RULE_NTH = 3'd2;
  localparam logic [2:0] RULE_CORRUPT = 3'd3;
  localparam logic [2:0] RULE_MASK = 3'd4;

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] value;
    for (int b = 0; b < 4; b++) begin
      value[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old[8*b +: 8];
    end
    return value;
  endfunction

  // WRITE PIPELINE
  // Fields take a write one stage apart, in the order the pipeline reads them
  // (match, select, apply), so a frame sees either every old or every new
  // field of a write.
  logic [2:0]                     write_valid;
  logic [2:0][REG_ADDR_BITS-1:0]  write_addr;
  logic [2:0][31:0]               write_data;
  logic [2:0][3:0]                write_strobe;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= '0;
    end else begin
      write_valid <= {write_valid[1:0], reg_valid & reg_write};
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= {write_addr[1:0], reg_addr};
    write_data <= {write_data[1:0], reg_wdata};
    write_strobe <= {write_strobe[1:0], reg_wstrb};
  end

  logic [2:0][RULE_COUNT-1:0] rule_hit;
  logic [2:0][2:0]            field;

  for (genvar s = 0; s < 3; s++) begin : g_write_stage
    assign field[s] = write_addr[s][2:0];
    for (genvar r = 0; r < RULE_COUNT; r++) begin : g_hit
      assign rule_hit[s][r] = write_valid[s] && (write_addr[s][7:3] == RULE_BLOCK + 5'(r));
    end
  end

  always_comb begin
    for (int r = 0; r < RULE_COUNT; r++) begin
      rule_count_clear[r] = rule_hit[1][r] && (field[1] == RULE_CTRL || field[1] == RULE_NTH);
    end
  end

  // PORT CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      impair_enable <= 1'b0;
    end else if (write_valid[0] && write_addr[0] == PORT_CTRL && write_strobe[0][0]) begin
      impair_enable <= write_data[0][0];
    end
  end

  // RULES
  // Each rule sits behind its own clock gate, opened for a write stage that
  // addresses it and during reset.
  logic [RULE_COUNT-1:0] rule_clk;

  for (genvar r = 0; r < RULE_COUNT; r++) begin : g_rule
    logic                enable;
    logic [7:0]          type_mask;
    logic [2:0]          class_mask;
    logic [SEQ_BITS-1:0] seq_low;
    logic [SEQ_BITS-1:0] seq_high;
    logic [1:0]          action;
    logic [15:0]         nth;
    logic                restamp;
    logic [7:0]          release_count;
    logic [10:0]         word;
    logic [2:0]          lane;
    logic [31:0]         mask;

    // Reserved bits of the merged register words are not stored
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0]         ctrl_match;
    logic [31:0]         ctrl_select;
    logic [31:0]         ctrl_apply;
    logic [31:0]         seq_word;
    logic [31:0]         nth_select;
    logic [31:0]         nth_apply;
    logic [31:0]         corrupt_word;
    /* verilator lint_on UNUSEDSIGNAL */

    lire_clock_gate u_rule_gate (
      .clk         (clk),
      .enable      (rst | rule_hit[0][r] | rule_hit[1][r] | rule_hit[2][r]),
      .test_enable (scan_en),
      .gated_clk   (rule_clk[r])
    );

    assign ctrl_match = merge({13'd0, class_mask, type_mask, 7'd0, enable}, write_data[0], write_strobe[0]);
    assign seq_word = merge({seq_high, seq_low}, write_data[0], write_strobe[0]);
    assign ctrl_select = merge({29'd0, action, 1'b0}, write_data[1], write_strobe[1]);
    assign nth_select = merge({16'd0, nth}, write_data[1], write_strobe[1]);
    assign ctrl_apply = merge({28'd0, restamp, 3'd0}, write_data[2], write_strobe[2]);
    assign nth_apply = merge({8'd0, release_count, 16'd0}, write_data[2], write_strobe[2]);
    assign corrupt_word = merge({13'd0, lane, 5'd0, word}, write_data[2], write_strobe[2]);

    always_ff @(posedge rule_clk[r]) begin
      if (rst) begin
        enable <= 1'b0;
        type_mask <= '0;
        class_mask <= '0;
        seq_low <= '0;
        seq_high <= '0;
        action <= '0;
        nth <= '0;
        restamp <= 1'b0;
        release_count <= '0;
        word <= '0;
        lane <= '0;
        mask <= '0;
      end else begin
        if (rule_hit[0][r] && field[0] == RULE_CTRL) begin
          enable <= ctrl_match[0];
          type_mask <= ctrl_match[15:8];
          class_mask <= ctrl_match[18:16];
        end
        if (rule_hit[0][r] && field[0] == RULE_SEQ) begin
          seq_low <= seq_word[15:0];
          seq_high <= seq_word[31:16];
        end
        if (rule_hit[1][r] && field[1] == RULE_CTRL) begin
          action <= ctrl_select[2:1];
        end
        if (rule_hit[1][r] && field[1] == RULE_NTH) begin
          nth <= nth_select[15:0];
        end
        if (rule_hit[2][r] && field[2] == RULE_CTRL) begin
          restamp <= ctrl_apply[3];
        end
        if (rule_hit[2][r] && field[2] == RULE_NTH) begin
          release_count <= nth_apply[23:16];
        end
        if (rule_hit[2][r] && field[2] == RULE_CORRUPT) begin
          word <= corrupt_word[10:0];
          lane <= corrupt_word[18:16];
        end
        if (rule_hit[2][r] && field[2] == RULE_MASK) begin
          mask <= merge(mask, write_data[2], write_strobe[2]);
        end
      end
    end

    assign rule_enable[r] = enable;
    assign rule_type_mask[r] = type_mask;
    assign rule_class_mask[r] = class_mask;
    assign rule_seq_low[r] = seq_low;
    assign rule_seq_high[r] = seq_high;
    assign rule_action[r] = action;
    assign rule_nth[r] = nth;
    assign rule_restamp[r] = restamp;
    assign rule_release[r] = release_count;
    assign rule_word[r] = word;
    assign rule_lane[r] = lane;
    assign rule_mask[r] = mask;
  end

  // TIME AND READ STAMP
  // TIME is 0 in reset and counts from the first edge after it. The read
  // pulse comes a cycle after the read edge, when TIME still holds the value
  // it took at that edge.
  logic [31:0] time_count;
  logic [31:0] read_stamp;

  always_ff @(posedge clk) begin
    if (rst) begin
      time_count <= '0;
    end else begin
      time_count <= time_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_stamp <= '0;
    end else if (read_first) begin
      read_stamp <= time_count;
    end
  end

  // READ
  // The read data register is loaded from the address pins in the cycle of
  // the access, because the bus gives read data one cycle after reg_valid.
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (reg_addr)
      PORT_CTRL:   read_value = {31'd0, impair_enable};
      PORT_STATUS: read_value = {23'd0, window_known, 1'b0, credits};
      WINDOW:      read_value = {window_next, window_oldest};
      READ_STAMP:  read_value = read_stamp;
      default:     read_value = '0;
    endcase
    for (int r = 0; r < RULE_COUNT; r++) begin
      if (reg_addr[7:3] == RULE_BLOCK + 5'(r)) begin
        case (reg_addr[2:0])
          RULE_CTRL:    read_value = {13'd0, rule_class_mask[r], rule_type_mask[r], 4'd0, rule_restamp[r],
                                      rule_action[r], rule_enable[r]};
          RULE_SEQ:     read_value = {rule_seq_high[r], rule_seq_low[r]};
          RULE_NTH:     read_value = {8'd0, rule_release[r], rule_nth[r]};
          RULE_CORRUPT: read_value = {13'd0, rule_lane[r], 5'd0, rule_word[r]};
          RULE_MASK:    read_value = rule_mask[r];
          default:      read_value = '0;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_rdata <= '0;
    end else if (reg_valid && !reg_write) begin
      reg_rdata <= read_value;
    end
  end

endmodule

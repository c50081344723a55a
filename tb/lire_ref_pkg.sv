// Reference model of the link-retry impairment engine as seen from its pins and registers.
package lire_ref_pkg;

  import lire_pkg::*;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONFIG = 16'h0004;
  localparam logic [15:0] ADDR_TIME = 16'h0008;
  localparam logic [15:0] ADDR_SCRATCH = 16'h000C;
  localparam int ADDR_COUNT = 'h0100;
  localparam int ADDR_PORT = 'h1000;
  localparam int PORT_STRIDE = 'h400;
  localparam int OFFSET_PORT_CTRL = 'h000;
  localparam int OFFSET_PORT_STATUS = 'h004;
  localparam int OFFSET_WINDOW = 'h008;
  localparam int OFFSET_READ_STAMP = 'h00C;
  localparam int OFFSET_RULE = 'h100;
  localparam int RULE_STRIDE = 'h20;

  // WRITABLE BITS
  localparam logic [31:0] MASK_PORT_CTRL = 32'h0000_0001;
  localparam logic [31:0] MASK_RULE_CTRL = 32'h0007_FF0F;
  localparam logic [31:0] MASK_RULE_SEQ = 32'hFFFF_FFFF;
  localparam logic [31:0] MASK_RULE_NTH = 32'h00FF_FFFF;
  localparam logic [31:0] MASK_RULE_CORRUPT = 32'h0007_07FF;
  localparam logic [31:0] MASK_RULE_MASK = 32'hFFFF_FFFF;

  localparam int CREDITS = DESC_COUNT;
  localparam int COUNTER_COUNT = EVENT_COUNT;

  // REGISTER ADDRESSES
  function automatic logic [15:0] port_addr(int p, int offset);
    return 16'(ADDR_PORT + PORT_STRIDE * p + offset);
  endfunction

  function automatic logic [15:0] rule_addr(int p, int r, int field);
    return 16'(ADDR_PORT + PORT_STRIDE * p + OFFSET_RULE + RULE_STRIDE * r + 4 * field);
  endfunction

  function automatic logic [15:0] count_addr(int p, int c);
    return 16'(ADDR_COUNT + 'h40 * p + 4 * c);
  endfunction

  function automatic logic [31:0] strobe_mask(logic [3:0] strb);
    return {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
  endfunction

  // CRC-32
  logic [31:0] crc_table[256] = '{default: '0};
  bit crc_ready = 0;

  function automatic void crc_setup();
    for (int i = 0; i < 256; i++) begin
      logic [31:0] c = '0;
      c = 32'(i);
      for (int k = 0; k < 8; k++) begin
        c = c[0] ? (c >> 1) ^ 32'hEDB8_8320 : c >> 1;
      end
      crc_table[i] = c;
    end
    crc_ready = 1;
  endfunction

  function automatic logic [31:0] crc32(ref byte unsigned bytes[$], input int count);
    logic [31:0] c = '0;
    if (!crc_ready) crc_setup();
    c = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      c = (c >> 8) ^ crc_table[(c[7:0] ^ bytes[i])];
    end
    return ~c;
  endfunction

  // FRAME
  class ref_frame;
    byte unsigned bytes[$];
    bit error = 0;
    int parity_word = -1;     // first word received with a lane parity error, where the test gives it

    function int length();
      return bytes.size();
    endfunction

    function int words();
      return (bytes.size() + BYTE_COUNT - 1) / BYTE_COUNT;
    endfunction

    function int empty();
      return (BYTE_COUNT - bytes.size() % BYTE_COUNT) % BYTE_COUNT;
    endfunction

    function byte unsigned at(int k);
      return (k < bytes.size()) ? bytes[k] : 8'h00;
    endfunction

    function logic [2:0] frame_type();
      byte unsigned first = at(0);
      return first[2:0];
    endfunction

    function logic [15:0] seq();
      return {at(3), at(2)};
    endfunction

    function logic [15:0] ack();
      return {at(5), at(4)};
    endfunction

    function logic [15:0] length_field();
      return {at(7), at(6)};
    endfunction

    function logic [31:0] fcs();
      int n = bytes.size();
      return {bytes[n-1], bytes[n-2], bytes[n-3], bytes[n-4]};
    endfunction

    function bit fcs_good();
      if (bytes.size() < MIN_FRAME_BYTES) return 0;
      return fcs() == crc32(bytes, bytes.size() - 4);
    endfunction

    function void restamp();
      int n = bytes.size();
      logic [31:0] c = crc32(bytes, n - 4);
      for (int i = 0; i < 4; i++) bytes[n - 4 + i] = c[8*i +: 8];
    endfunction

    function logic [255:0] word_data(int w);
      logic [255:0] d = '0;
      for (int i = 0; i < BYTE_COUNT; i++) d[8*i +: 8] = at(BYTE_COUNT * w + i);
      return d;
    endfunction

    function ref_frame copy();
      ref_frame f = new;
      f.bytes = bytes;
      f.error = error;
      return f;
    endfunction

    // Index of the first differing byte, or -1 when the bytes are equal.
    function int compare(ref_frame other);
      int n = (bytes.size() < other.bytes.size()) ? bytes.size() : other.bytes.size();
      for (int i = 0; i < n; i++) begin
        if (bytes[i] != other.bytes[i]) return i;
      end
      return (bytes.size() == other.bytes.size()) ? -1 : n;
    endfunction

    function string describe();
      return $sformatf("%0d bytes type %0d seq %0d ack %0d error %0d", bytes.size(), frame_type(),
                       seq(), ack(), error);
    endfunction
  endclass

  // RULE
  class ref_rule;
    logic [31:0] ctrl = '0;
    logic [31:0] seq_range = '0;
    logic [31:0] nth_reg = '0;
    logic [31:0] corrupt = '0;
    logic [31:0] mask = '0;
    int count = 0;

    function bit enabled();
      return ctrl[0];
    endfunction

    function logic [1:0] action();
      return ctrl[2:1];
    endfunction

    function int nth();
      return (nth_reg[15:0] == 0) ? 1 : int'(nth_reg[15:0]);
    endfunction

    function int release_count();
      return (nth_reg[23:16] == 0) ? 1 : int'(nth_reg[23:16]);
    endfunction

    function bit hits(ref_frame f, int frame_class);
      logic [2:0] code = f.frame_type();
      logic [15:0] s = (code == TYPE_ACK || code == TYPE_NAK) ? f.ack() : f.seq();
      logic [15:0] low = seq_range[15:0];
      logic [15:0] high = seq_range[31:16];
      if (!ctrl[8 + code]) return 0;
      if (code == TYPE_DATA && !ctrl[16 + frame_class]) return 0;
      return 16'(s - low) <= 16'(high - low);
    endfunction

    function void reset();
      ctrl = 0;
      seq_range = 0;
      nth_reg = 0;
      corrupt = 0;
      mask = 0;
      count = 0;
    endfunction
  endclass

  // RETRY WINDOW
  class ref_window;
    bit known = 0;
    logic [15:0] oldest = '0;
    logic [15:0] next_seq = '0;

    function int classify(logic [15:0] s);
      if (!known) begin
        known = 1;
        oldest = s;
        next_seq = s + 16'd1;
        return CLASS_NEW;
      end
      if (s == next_seq) begin
        next_seq = s + 16'd1;
        return CLASS_NEW;
      end
      if (16'(s - oldest) < 16'(next_seq - oldest)) return CLASS_RETRANSMISSION;
      return CLASS_OUT_OF_WINDOW;
    endfunction

    function void acknowledge(logic [15:0] n);
      if (!known) return;
      if (16'(n - oldest) <= 16'(next_seq - oldest)) begin
        oldest = n;
      end else if (16'(n - next_seq) != 16'd0 && 16'(n - next_seq) < 16'h8000) begin
        oldest = n;
        next_seq = n;
      end
    endfunction
  endclass

  // STORED FRAME
  class ref_stored;
    ref_frame frame;
    bit hold = 0;
    int release_count = 0;
    int position = 0;
    int later_sent = 0;       // live frames after it seen on the transmit pins
    int later_processed = 0;  // live frames after it passed by the model
    bit original_seen = 0;
  endclass

  // EXPECTED LIVE FRAME
  class ref_expect;
    ref_frame frame;
    int position = 0;
    bit uncertain = 0;        // counters wait for the outcome
    bit may_miss = 0;
    bit may_cut = 0;
    int cut_prefix = 0;       // fewest words before the all-zero end word
    int cut_event = 0;
    bit received_error = 0;
    bit parity_error = 0;
    int parity_word = -1;
  endclass

  // PORT
  class ref_port;
    int index = 0;
    logic [31:0] port_ctrl = '0;
    ref_rule rules[RULE_COUNT];
    ref_window window;
    logic [31:0] counters[COUNTER_COUNT];
    int outstanding = 0;
    ref_expect live[$];
    ref_stored stored[$];
    int next_position = 0;
    string problems[$];

    // WORKLOAD FIGURES
    longint stored_words = 0;
    longint inserted_words = 0;
    longint live_seen = 0;
    longint cut_seen = 0;
    longint missing_seen = 0;
    int largest_backlog = 0;

    function new(int p);
      index = p;
      window = new;
      for (int r = 0; r < RULE_COUNT; r++) rules[r] = new;
      core_reset();
    endfunction

    function void core_reset();
      port_ctrl = 0;
      foreach (rules[r]) rules[r].reset();
      window.known = 0;
      window.oldest = 0;
      window.next_seq = 0;
      foreach (counters[c]) counters[c] = 0;
      outstanding = 0;
      live.delete();
      stored.delete();
    endfunction

    function void problem(string text);
      problems.push_back($sformatf("port %0d: %s", index, text));
    endfunction

    function void count(int c);
      counters[c] = counters[c] + 32'd1;
    endfunction

    // A live frame read from the FIFO, in arrival order. An uncertain frame may be lost or cut
    // by a reset or an overflow, so its counters wait until it is seen.
    function void process(ref_frame f, bit parity_error, bit uncertain, bit may_cut, int cut_prefix,
                          int cut_event);
      ref_expect e;
      int position = next_position;
      int frame_class = CLASS_NEW;
      int fired = -1;
      bit pass = 1;
      ref_frame sent = f;
      next_position++;

      if (uncertain) begin
        if (f.length() >= 4 && f.frame_type() == TYPE_DATA) problem("uncertain DATA frame in the test plan");
        if (f.error) problem("uncertain frame with a received error in the test plan");
      end else begin
        count(EVENT_RX_FRAMES);
        if (f.error) count(EVENT_RX_ERRORS);
        if (parity_error) count(EVENT_PARITY_ERRORS);
      end

      // Class
      if (f.length() >= MIN_FRAME_BYTES && f.frame_type() == TYPE_DATA) begin
        frame_class = window.classify(f.seq());
        if (frame_class == CLASS_RETRANSMISSION) count(EVENT_RETRANSMISSIONS);
        if (frame_class == CLASS_OUT_OF_WINDOW) count(EVENT_OUT_OF_WINDOW);
      end else if (f.length() < MIN_FRAME_BYTES && f.frame_type() == TYPE_DATA) begin
        problem("DATA runt in the test plan");
      end

      // Rules
      if (port_ctrl[0] && f.length() >= MIN_FRAME_BYTES) begin
        for (int r = 0; r < RULE_COUNT; r++) begin
          if (rules[r].enabled() && rules[r].hits(f, frame_class)) begin
            if (rules[r].count == rules[r].nth() - 1) begin
              rules[r].count = 0;
              if (fired < 0) fired = r;
            end else begin
              rules[r].count++;
            end
          end
        end
      end
      // A frame cut by a stopped receive clock has had its first word read, so a corrupt rule is
      // applied to it exactly as to a frame that arrives whole.
      if (fired >= 0 && uncertain && !(may_cut && cut_prefix > 0 && rules[fired].action() == ACTION_CORRUPT))
        problem("rule fired on an uncertain frame in the test plan");

      // Action
      if (fired >= 0) begin
        ref_rule rule = rules[fired];
        case (rule.action())
          ACTION_DROP: begin
            count(EVENT_DROPPED);
            pass = 0;
          end
          ACTION_CORRUPT: begin
            int word = int'(rule.corrupt[10:0]);
            int lane = int'(rule.corrupt[18:16]);
            count(EVENT_CORRUPTED);
            sent = f.copy();
            for (int i = 0; i < 4; i++) begin
              int k = BYTE_COUNT * word + 4 * lane + i;
              if (k < sent.length()) sent.bytes[k] = sent.bytes[k] ^ rule.mask[8*i +: 8];
            end
            if (rule.ctrl[3]) sent.restamp();
          end
          default: begin
            bit hold = rule.action() == ACTION_HOLD;
            if (int'(f.length_field()) > STORE_MAX_BYTES) begin
              count(EVENT_SKIPPED_LONG);
            end else if (outstanding >= CREDITS) begin
              foreach (stored[i]) begin
                if (!stored[i].hold || stored[i].later_processed >= stored[i].release_count) begin
                  problem("credit outcome depends on timing, the test plan must avoid it");
                  break;
                end
              end
              count(EVENT_SKIPPED_CREDIT);
            end else begin
              count(hold ? EVENT_HELD : EVENT_DUPLICATED);
              if (f.words() > STORE_MAX_WORDS) begin
                count(EVENT_STORE_ABANDONED);
                if (hold) pass = 0;
              end else begin
                ref_stored s = new;
                s.frame = f.copy();
                s.frame.error = f.error | parity_error;
                s.hold = hold;
                s.release_count = hold ? rule.release_count() : 0;
                s.position = position;
                stored.push_back(s);
                outstanding++;
                stored_words += f.words();
                if (stored.size() > largest_backlog) largest_backlog = stored.size();
                if (hold) pass = 0;
              end
            end
          end
        endcase
      end

      if (pass) begin
        e = new;
        e.frame = sent.copy();
        e.frame.error = f.error | parity_error;
        e.position = position;
        e.uncertain = uncertain;
        e.may_miss = uncertain;
        e.may_cut = may_cut;
        e.cut_prefix = cut_prefix;
        e.cut_event = cut_event;
        e.received_error = f.error;
        e.parity_error = parity_error;
        e.parity_word = f.parity_word;
        live.push_back(e);
        foreach (stored[i]) begin
          if (stored[i].position < position) stored[i].later_processed++;
        end
      end
    endfunction

    // After a receive reset, every live frame not yet seen may be lost or cut.
    function void unsettle(int cut_event);
      foreach (live[i]) begin
        if (!live[i].uncertain) begin
          if (live[i].frame.length() >= 4 && live[i].frame.frame_type() == TYPE_DATA)
            problem("DATA frame in flight at a receive reset in the test plan");
          if (live[i].received_error) problem("frame with a received error in flight at a receive reset in the test plan");
          counters[EVENT_RX_FRAMES] = counters[EVENT_RX_FRAMES] - 32'd1;
          if (live[i].parity_error) counters[EVENT_PARITY_ERRORS] = counters[EVENT_PARITY_ERRORS] - 32'd1;
        end
        live[i].uncertain = 1;
        live[i].may_miss = 1;
        live[i].may_cut = 1;
        live[i].cut_prefix = 1;
        live[i].cut_event = cut_event;
      end
    endfunction

    function bit is_cut(ref_expect e, ref_frame f, bit error);
      int k = f.words() - 1;
      if (!error || f.length() % BYTE_COUNT != 0) return 0;
      if (k < e.cut_prefix || k >= e.frame.words()) return 0;
      for (int i = 0; i < BYTE_COUNT * k; i++) begin
        if (f.bytes[i] != e.frame.bytes[i]) return 0;
      end
      for (int i = BYTE_COUNT * k; i < f.length(); i++) begin
        if (f.bytes[i] != 0) return 0;
      end
      return 1;
    endfunction

    // A cut frame counts its parity error when the word that carried it was read, and the words
    // read are those before the all-zero end word.
    function void live_left(ref_expect e, bit cut, int words_read = 0);
      live_seen++;
      foreach (stored[i]) begin
        if (stored[i].position < e.position) stored[i].later_sent++;
        if (stored[i].position == e.position) stored[i].original_seen = 1;
      end
      if (e.uncertain) begin
        count(EVENT_RX_FRAMES);
        if (cut) count(e.cut_event);
        if (e.parity_error && cut && e.parity_word < 0)
          problem("cut frame with a parity error in a word the test plan does not give");
        else if (e.parity_error && (!cut || e.parity_word < words_read)) count(EVENT_PARITY_ERRORS);
      end
      if (cut) cut_seen++;
    endfunction

    // A frame seen on the transmit pins. Returns 1 for a stored frame sent again.
    function bit observe(ref_frame f, bit error);
      count(EVENT_TX_FRAMES);
      if (!f.fcs_good()) count(EVENT_FCS_ERRORS);

      // Live frame in order
      if (live.size() > 0 && live[0].frame.compare(f) < 0 && live[0].frame.error == error) begin
        live_left(live.pop_front(), 0);
        return 0;
      end

      // Stored frame at the head of the queue
      if (stored.size() > 0 && stored[0].frame.compare(f) < 0 && stored[0].frame.error == error) begin
        ref_stored s = stored.pop_front();
        if (s.hold && s.later_sent < s.release_count)
          problem($sformatf("held frame (%s) sent again after %0d later live frames, release is %0d",
                            s.frame.describe(), s.later_sent, s.release_count));
        if (!s.hold && !s.original_seen)
          problem($sformatf("copy of a duplicate (%s) left before its original", s.frame.describe()));
        count(EVENT_INSERTED);
        outstanding--;
        inserted_words += f.words();
        return 1;
      end

      // Stored frame behind the head, which breaks the store order
      for (int i = 1; i < stored.size(); i++) begin
        if (stored[i].frame.compare(f) < 0 && stored[i].frame.error == error) begin
          problem($sformatf("stored frame (%s) left ahead of the frame stored before it (%s)", stored[i].frame.describe(),
                            stored[i - 1].frame.describe()));
          stored.delete(i);
          count(EVENT_INSERTED);
          outstanding--;
          inserted_words += f.words();
          return 1;
        end
      end

      // Live frames that may be lost or cut
      while (live.size() > 0) begin
        ref_expect e = live[0];
        if (e.frame.compare(f) < 0 && e.frame.error == error) begin
          live_left(live.pop_front(), 0);
          return 0;
        end
        if (e.may_cut && is_cut(e, f, error)) begin
          live_left(live.pop_front(), 1, f.words() - 1);
          return 0;
        end
        if (!e.may_miss) break;
        void'(live.pop_front());
        missing_seen++;
      end

      // Mismatch
      begin
        string also = "";
        if (stored.size() > 0) also = $sformatf(", the next stored frame is (%s)", stored[0].frame.describe());
        if (live.size() > 0) begin
          ref_expect e = live.pop_front();
          int k = e.frame.compare(f);
          if (k < 0) problem($sformatf("frame (%s) left with error %0d, expected %0d", f.describe(), error, e.frame.error));
          else problem($sformatf("frame (%s) differs at byte %0d from the expected live frame (%s)%s", f.describe(), k,
                                 e.frame.describe(), also));
          live_left(e, 0);
        end else begin
          problem($sformatf("unexpected frame (%s)%s", f.describe(), also));
        end
      end
      return 0;
    endfunction

    // Lost frames at the end of a quiet period.
    function void settle();
      while (live.size() > 0 && live[0].may_miss) begin
        void'(live.pop_front());
        missing_seen++;
      end
    endfunction

    function bit waiting(bit with_stored);
      foreach (live[i]) if (!live[i].may_miss) return 1;
      return with_stored && stored.size() > 0;
    endfunction

    function logic [31:0] status();
      return {23'd0, window.known, 1'b0, 7'(CREDITS - outstanding)};
    endfunction
  endclass

  // BLOCK
  class ref_block;
    ref_port ports[PORT_COUNT];
    logic [31:0] scratch = '0;

    function new();
      for (int p = 0; p < PORT_COUNT; p++) ports[p] = new(p);
      scratch = 0;
    endfunction

    function void core_reset();
      foreach (ports[p]) ports[p].core_reset();
    endfunction

    // An ACK or NAK leaving port p with a good FCS and no error moves the window of the reverse port.
    function bit observe(int p, ref_frame f, bit error);
      bit inserted = ports[p].observe(f, error);
      logic [2:0] code = f.frame_type();
      if (!error && f.fcs_good() && (code == TYPE_ACK || code == TYPE_NAK))
        ports[p ^ 1].window.acknowledge(f.ack());
      return inserted;
    endfunction

    // Register decode: returns 0 for an address outside the map.
    function bit decode(logic [15:0] addr, output int p, output int r, output int field);
      p = -1;
      r = -1;
      field = -1;
      if (addr[1:0] != 0) return 0;
      if (addr <= ADDR_SCRATCH) return 1;
      if (addr >= ADDR_COUNT && addr < ADDR_COUNT + 'h40 * PORT_COUNT) begin
        p = (int'(addr) - ADDR_COUNT) / 'h40;
        field = (int'(addr) % 'h40) / 4;
        return 1;
      end
      if (addr >= ADDR_PORT && addr < ADDR_PORT + PORT_STRIDE * PORT_COUNT) begin
        int offset = int'(addr) % PORT_STRIDE;
        p = (int'(addr) - ADDR_PORT) / PORT_STRIDE;
        if (offset <= OFFSET_READ_STAMP) begin
          field = offset / 4;
          return 1;
        end
        if (offset >= OFFSET_RULE && offset < OFFSET_RULE + RULE_STRIDE * RULE_COUNT &&
            (offset % RULE_STRIDE) <= 'h10) begin
          r = (offset - OFFSET_RULE) / RULE_STRIDE;
          field = (offset % RULE_STRIDE) / 4;
          return 1;
        end
      end
      return 0;
    endfunction

    function bit is_counter(logic [15:0] addr);
      return addr >= ADDR_COUNT && addr < ADDR_COUNT + 'h40 * PORT_COUNT;
    endfunction

    function logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strb, logic [31:0] writable);
      logic [31:0] m = strobe_mask(strb) & writable;
      return (old & ~m) | (data & m);
    endfunction

    // Mirror of a register write. Returns 0 for an address outside the map.
    function bit write(logic [15:0] addr, logic [31:0] data, logic [3:0] strb);
      int p = 0;
      int r = 0;
      int field = 0;
      if (!decode(addr, p, r, field)) return 0;
      if (addr == ADDR_SCRATCH) begin
        scratch = merge(scratch, data, strb, 32'hFFFF_FFFF);
      end else if (is_counter(addr)) begin
        ports[p].counters[field] = 0;
      end else if (p >= 0 && r < 0) begin
        if (field == 0) ports[p].port_ctrl = merge(ports[p].port_ctrl, data, strb, MASK_PORT_CTRL);
      end else if (r >= 0) begin
        ref_rule rule = ports[p].rules[r];
        case (field)
          0: begin
            rule.ctrl = merge(rule.ctrl, data, strb, MASK_RULE_CTRL);
            rule.count = 0;
          end
          1: rule.seq_range = merge(rule.seq_range, data, strb, MASK_RULE_SEQ);
          2: begin
            rule.nth_reg = merge(rule.nth_reg, data, strb, MASK_RULE_NTH);
            rule.count = 0;
          end
          3: rule.corrupt = merge(rule.corrupt, data, strb, MASK_RULE_CORRUPT);
          default: rule.mask = merge(rule.mask, data, strb, MASK_RULE_MASK);
        endcase
      end
      return 1;
    endfunction

    // Expected read value, or 0 for an address outside the map. Exact is 0 where the value
    // depends on time, which the caller checks.
    function bit read(logic [15:0] addr, output logic [31:0] value, output bit exact);
      int p = 0;
      int r = 0;
      int field = 0;
      value = 0;
      exact = 1;
      if (!decode(addr, p, r, field)) return 0;
      if (addr == ADDR_ID) begin
        value = ID_VALUE;
      end else if (addr == ADDR_CONFIG) begin
        value = 32'(RULE_COUNT) | (32'(PORT_COUNT) << 8);
      end else if (addr == ADDR_TIME) begin
        exact = 0;
      end else if (addr == ADDR_SCRATCH) begin
        value = scratch;
      end else if (is_counter(addr)) begin
        value = ports[p].counters[field];
      end else if (r < 0) begin
        case (field)
          0: value = ports[p].port_ctrl;
          1: value = ports[p].status();
          2: begin
            value = {ports[p].window.next_seq, ports[p].window.oldest};
            exact = ports[p].window.known;
          end
          default: exact = 0;
        endcase
      end else begin
        ref_rule rule = ports[p].rules[r];
        case (field)
          0: value = rule.ctrl;
          1: value = rule.seq_range;
          2: value = rule.nth_reg;
          3: value = rule.corrupt;
          default: value = rule.mask;
        endcase
      end
      return 1;
    endfunction
  endclass

endpackage

`timescale 1ns / 1ps
// Self-checking top-level testbench of the link-retry impairment engine.
module lire_tb;

  import lire_pkg::*;
  import lire_ref_pkg::*;

  // CLOCKS AND RESETS
  logic core_clk = '0;
  logic cfg_clk = '0;
  logic fab_clk = '0;
  logic scan_clk = '0;
  logic [3:0] rx_fclk = '0;
  wire [3:0] tx_fclk;
  // The resets start inactive and fall before the first clock edge, so that
  // the reset synchronizers clear on that fall from any start value.
  logic core_rst_n = '1;
  logic cfg_rst_n = '1;
  logic [3:0] rx_rst_n = '1;
  real core_period;

  // RECEIVE AND TRANSMIT STREAMS
  logic [255:0] rx_data[4] = '{default: '0};
  logic [7:0] rx_parity[4] = '{default: '0};
  logic rx_start[4] = '{default: '0};
  logic rx_end[4] = '{default: '0};
  logic [4:0] rx_empty[4] = '{default: '0};
  logic rx_error[4] = '{default: '0};
  wire [255:0] tx_data[4];
  wire [7:0] tx_parity[4];
  wire tx_start[4];
  wire tx_end[4];
  wire [4:0] tx_empty[4];
  wire tx_error[4];

  // REGISTER INTERFACE
  logic s_axi_awvalid = '0;
  wire s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_wvalid = '0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  wire s_axi_bvalid;
  logic s_axi_bready = '0;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = '0;
  wire s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  wire s_axi_rvalid;
  logic s_axi_rready = '0;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  // FABRIC AND SCAN
  logic [511:0] fab_in = '0;
  wire [511:0] fab_out;
  logic scan_mode = '0;
  logic scan_en = '0;
  logic [39:0] scan_in = '0;
  wire [39:0] scan_out;

  lire_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .rx_fclk(rx_fclk),
    .rx_rst_n(rx_rst_n),
    .rx0_data(rx_data[0]),
    .rx0_parity(rx_parity[0]),
    .rx0_start(rx_start[0]),
    .rx0_end(rx_end[0]),
    .rx0_empty(rx_empty[0]),
    .rx0_error(rx_error[0]),
    .rx1_data(rx_data[1]),
    .rx1_parity(rx_parity[1]),
    .rx1_start(rx_start[1]),
    .rx1_end(rx_end[1]),
    .rx1_empty(rx_empty[1]),
    .rx1_error(rx_error[1]),
    .rx2_data(rx_data[2]),
    .rx2_parity(rx_parity[2]),
    .rx2_start(rx_start[2]),
    .rx2_end(rx_end[2]),
    .rx2_empty(rx_empty[2]),
    .rx2_error(rx_error[2]),
    .rx3_data(rx_data[3]),
    .rx3_parity(rx_parity[3]),
    .rx3_start(rx_start[3]),
    .rx3_end(rx_end[3]),
    .rx3_empty(rx_empty[3]),
    .rx3_error(rx_error[3]),
    .tx_fclk(tx_fclk),
    .tx0_data(tx_data[0]),
    .tx0_parity(tx_parity[0]),
    .tx0_start(tx_start[0]),
    .tx0_end(tx_end[0]),
    .tx0_empty(tx_empty[0]),
    .tx0_error(tx_error[0]),
    .tx1_data(tx_data[1]),
    .tx1_parity(tx_parity[1]),
    .tx1_start(tx_start[1]),
    .tx1_end(tx_end[1]),
    .tx1_empty(tx_empty[1]),
    .tx1_error(tx_error[1]),
    .tx2_data(tx_data[2]),
    .tx2_parity(tx_parity[2]),
    .tx2_start(tx_start[2]),
    .tx2_end(tx_end[2]),
    .tx2_empty(tx_empty[2]),
    .tx2_error(tx_error[2]),
    .tx3_data(tx_data[3]),
    .tx3_parity(tx_parity[3]),
    .tx3_start(tx_start[3]),
    .tx3_end(tx_end[3]),
    .tx3_empty(tx_empty[3]),
    .tx3_error(tx_error[3]),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .fab_clk(fab_clk),
    .fab_in(fab_in),
    .fab_out(fab_out),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH STATE
  ref_block model = new;
  string test_name;
  int errors = 0;
  int unsigned core_edge = 0;       // core_clk rising edges since core_rst_n rose
  bit core_running = 0;
  bit judge_tx[4] = '{default: '0};
  bit tx_quiet_required[4] = '{default: '0};
  bit tx_activity = 0;
  bit rx_blocked[4] = '{default: '0};
  int unsigned rx_cycle[4] = '{default: '0};
  int unsigned rx_settle[4] = '{default: '0};    // frames that start before this receive cycle may be lost
  bit measuring = 0;
  longint window_stored_words = 0;
  longint window_inserted_words = 0;
  longint window_cycles = 0;
  int latency_min = 1 << 30;
  int latency_max = 0;
  int latency_samples = 0;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  string counter_names[COUNTER_COUNT] = '{
    "rx_frames", "tx_frames", "dropped", "corrupted", "duplicated", "held", "inserted",
    "impair_skipped_long", "impair_skipped_credit", "store_abandoned", "fcs_errors",
    "parity_errors", "rx_errors", "retransmissions", "out_of_window", "fifo_overflows"};

  task automatic fail(string text);
    errors++;
    if (errors <= 40) $display("ERROR %0.1f ns, core edge %0d: %s", $realtime, core_edge, text);
  endtask

  task automatic note(string text);
    $display("note %0.1f ns, core edge %0d: %s", $realtime, core_edge, text);
  endtask

  task automatic report_model();
    foreach (model.ports[p]) begin
      while (model.ports[p].problems.size() > 0) fail(model.ports[p].problems.pop_front());
    end
  endtask

  task automatic wait_core(int n);
    repeat (n) @(posedge core_clk);
  endtask

  function automatic int unsigned time_at(int unsigned edge_number);
    return (edge_number >= 2) ? edge_number - 2 : 0;
  endfunction

  function automatic logic [7:0] lane_parity(logic [255:0] d);
    logic [7:0] result = '0;
    for (int i = 0; i < LANE_COUNT; i++) result[i] = ^d[32*i +: 32];
    return result;
  endfunction

  // CLOCKS
  // Edges are placed at absolute times so that the ppm offsets do not round away.
  initial begin
    realtime next_edge;
    core_clk = 0;
    cfg_clk = 0;
    core_period = 0.941;
    void'($value$plusargs("period_ns=%f", core_period));
    next_edge = 1.0;
    forever begin
      #(next_edge - $realtime);
      core_clk = 1;
      cfg_clk = ~cfg_clk;
      next_edge += core_period / 2.0;
      #(next_edge - $realtime);
      core_clk = 0;
      next_edge += core_period / 2.0;
    end
  end

  initial begin
    fab_clk = 0;
    #0.37;
    forever begin
      fab_clk = 1;
      #0.5;
      fab_clk = 0;
      #0.5;
    end
  end

  initial begin
    scan_clk = 0;
    forever begin
      #5.0;
      scan_clk = ~scan_clk;
    end
  end

  always @(posedge core_clk) core_edge++;

  // RECEIVE DRIVERS
  class rx_item;
    logic [255:0] data = '0;
    logic [7:0] parity = '0;
    logic start = '0;
    logic last = '0;
    logic [4:0] empty = '0;
    logic error = '0;
    ref_frame frame;
    bit parity_error = 0;
    bit may_cut = 0;
    int cut_prefix = 0;
    int cut_event = 0;
    int stop_periods = 0;     // the receive clock stops once this word is captured
  endclass

  rx_item rx_queue[4][$];
  int rx_stop_pending[4] = '{default: 0};
  rx_item rx_idle = new;

  // An idle word with random data, which the receiver must ignore.
  function automatic rx_item junk_word();
    rx_item item = new;
    for (int i = 0; i < 8; i++) item.data[32*i +: 32] = $urandom;
    item.parity = lane_parity(item.data);
    return item;
  endfunction

  task automatic rx_accept(int p, rx_item item);
    longint earlier = 0;
    bit uncertain = 0;
    if (rx_blocked[p]) return;
    uncertain = item.may_cut || rx_cycle[p] < rx_settle[p];
    earlier = model.ports[p].stored_words;
    model.ports[p].process(item.frame, item.parity_error, uncertain, item.may_cut, item.cut_prefix,
                           item.cut_event);
    if (measuring) window_stored_words += model.ports[p].stored_words - earlier;
  endtask

  task automatic rx_drive(int p);
    rx_item item;
    if (rx_queue[p].size() > 0) item = rx_queue[p].pop_front();
    else item = rx_idle;
    rx_data[p] = item.data;
    rx_parity[p] = item.parity;
    rx_start[p] = item.start;
    rx_end[p] = item.last;
    rx_empty[p] = item.empty;
    rx_error[p] = item.error;
    if (item.stop_periods > 0) rx_stop_pending[p] = item.stop_periods;
    if (item.frame != null) rx_accept(p, item);
    rx_cycle[p]++;
  endtask

  // Each receive clock runs at 200 ppm from core_clk, fast on even ports and slow on odd ones, unless
  // +rx_ppm sets one offset for all four and +rx_phase_ns delays their first edges. Its data
  // changes 300 ps after the rising edge, inside the 110 to 470 ps window. A word that asks for a
  // stop is captured by the next edge, and the edge after that comes late.
  for (genvar p = 0; p < 4; p++) begin : receive_port
    initial begin
      realtime next_edge;
      real period;
      real offset_ppm;
      real phase;
      int stop_now;
      rx_fclk[p] = 0;
      rx_data[p] = '0;
      rx_parity[p] = '0;
      rx_start[p] = 0;
      rx_end[p] = 0;
      rx_empty[p] = '0;
      rx_error[p] = 0;
      #0.01;
      offset_ppm = (p % 2 == 0) ? 200.0 : -200.0;
      void'($value$plusargs("rx_ppm=%f", offset_ppm));
      phase = 0.0;
      void'($value$plusargs("rx_phase_ns=%f", phase));
      period = core_period * (1.0 - offset_ppm / 1.0e6);
      next_edge = 0.2 + 0.23 * p + phase;
      stop_now = 0;
      forever begin
        #(next_edge - $realtime);
        rx_fclk[p] = 1;
        #0.3;
        rx_drive(p);
        next_edge += period / 2.0;
        #(next_edge - $realtime);
        rx_fclk[p] = 0;
        next_edge += period / 2.0;
        if (stop_now > 0) next_edge += stop_now * period;
        stop_now = rx_stop_pending[p];
        rx_stop_pending[p] = 0;
      end
    end
  end

  // FRAMES
  int unsigned frame_tag = 0;

  function automatic ref_frame make_frame(int length, logic [2:0] code, logic [15:0] number,
                                          int length_field = -1);
    ref_frame f = new;
    logic [15:0] field = '0;
    repeat (length) f.bytes.push_back(8'($urandom));
    f.bytes[0] = {f.bytes[0][7:3], code};
    if (code == TYPE_ACK || code == TYPE_NAK) begin
      if (length > 4) f.bytes[4] = number[7:0];
      if (length > 5) f.bytes[5] = number[15:8];
    end else begin
      if (length > 2) f.bytes[2] = number[7:0];
      if (length > 3) f.bytes[3] = number[15:8];
    end
    field = (length_field < 0) ? 16'(length) : 16'(length_field);
    if (length > 6) f.bytes[6] = field[7:0];
    if (length > 7) f.bytes[7] = field[15:8];
    if (length >= 16) begin
      for (int i = 0; i < 4; i++) f.bytes[8 + i] = frame_tag[8*i +: 8];
    end
    frame_tag++;
    if (length >= MIN_FRAME_BYTES) f.restamp();
    return f;
  endfunction

  // Unused bytes of an end word carry junk, since the receiver must ignore them.
  function automatic rx_item frame_word(ref_frame f, int w);
    rx_item item = new;
    int words = f.words();
    item.data = f.word_data(w);
    if (w == words - 1) begin
      for (int i = f.length() - BYTE_COUNT * w; i < BYTE_COUNT; i++) item.data[8*i +: 8] = 8'($urandom);
    end
    item.parity = lane_parity(item.data);
    item.start = (w == 0);
    item.last = (w == words - 1);
    item.empty = item.last ? 5'(f.empty()) : 5'd0;
    item.error = item.last ? f.error : 1'b0;
    return item;
  endfunction

  // Waits in tasks poll core_clk or use constant indices, because Verilator keeps one previous
  // value per event expression, which concurrent callers on different ports would share.
  task automatic rx_edges(int p, int count);
    repeat (count) begin
      case (p)
        0: @(posedge rx_fclk[0]);
        1: @(posedge rx_fclk[1]);
        2: @(posedge rx_fclk[2]);
        default: @(posedge rx_fclk[3]);
      endcase
    end
  endtask

  task automatic queue_room(int p);
    while (rx_queue[p].size() > 12) @(posedge core_clk);
  endtask

  // With stop_word set, the receive clock stops for stop_periods after that word. The frame is then
  // cut at a point that depends on the depth of the receive pipeline.
  task automatic send_frame(int p, ref_frame f, int idle_after = 0, int bad_word = -1, bit may_cut = 0,
                            int stop_word = -1, int stop_periods = 0);
    queue_room(p);
    for (int w = 0; w < f.words(); w++) begin
      rx_item item = frame_word(f, w);
      if (w == bad_word) item.parity[w % LANE_COUNT] = ~item.parity[w % LANE_COUNT];
      if (w == stop_word) item.stop_periods = stop_periods;
      if (w == 0) begin
        item.frame = f;
        item.parity_error = bad_word >= 0 && bad_word < f.words();
        item.may_cut = may_cut || stop_word >= 0;
        item.cut_prefix = (stop_word >= 0) ? 1 : 0;
        item.cut_event = (stop_word >= 0) ? EVENT_RX_ERRORS : EVENT_FIFO_OVERFLOWS;
      end
      rx_queue[p].push_back(item);
    end
    repeat (idle_after) rx_queue[p].push_back(rx_idle);
  endtask

  task automatic send_idle(int p, int count, bit junk = 0);
    queue_room(p);
    repeat (count) rx_queue[p].push_back(junk ? junk_word() : rx_idle);
  endtask

  function automatic int random_range(int low, int high);
    return low + int'($urandom % 32'(high - low + 1));
  endfunction

  // TRANSMIT MONITORS
  byte unsigned tx_bytes[4][$];
  bit tx_in_frame[4] = '{default: '0};
  int unsigned tx_start_edge[4] = '{default: '0};
  ref_frame probe_frame[4];
  int probe_edge[4] = '{default: '0};
  int unsigned insert_edge[4] = '{default: '0};  // launch of the latest inserted frame
  int unsigned insert_edge_before[4] = '{default: '0};  // and of the one before it
  int tx_frame_limit = 4096;                       // bytes before a frame counts as endless

  // Stored frames whose launch edges a test checks
  class watch_item;
    ref_frame frame;
    bit duplicate = 0;
    int unsigned edges[$];
  endclass

  watch_item watched[4][$];

  task automatic transmit_frame(int p, logic error);
    ref_frame f = new;
    bit inserted = 0;
    f.bytes = tx_bytes[p];
    f.error = error;
    foreach (watched[p][i]) begin
      if (watched[p][i].frame.compare(f) < 0) watched[p][i].edges.push_back(tx_start_edge[p]);
    end
    inserted = model.observe(p, f, error);
    if (inserted && measuring) window_inserted_words += f.words();
    if (inserted) begin
      insert_edge_before[p] = insert_edge[p];
      insert_edge[p] = tx_start_edge[p];
    end
    if (!inserted && probe_frame[p] != null && probe_edge[p] < 0) begin
      if (probe_frame[p].compare(f) < 0) probe_edge[p] = int'(tx_start_edge[p]);
    end
    report_model();
  endtask

  task automatic transmit_sample(int p);
    logic [255:0] d = tx_data[p];
    logic [7:0] parity = tx_parity[p];
    logic start = tx_start[p];
    logic last = tx_end[p];
    logic [4:0] empty = tx_empty[p];
    logic error = tx_error[p];
    bit idle = d == 0 && parity == 0 && !start && !last && empty == 0 && !error;

    if (core_running && core_clk !== 1'b0) fail($sformatf("tx_fclk[%0d] rises while core_clk is high", p));
    if (!judge_tx[p]) begin
      tx_in_frame[p] = 0;
      if (tx_quiet_required[p] && !idle) fail($sformatf("port %0d transmits during core reset", p));
      return;
    end
    if ($isunknown({d, parity, start, last, empty, error})) begin
      fail($sformatf("port %0d transmit word has unknown bits", p));
      return;
    end
    if (parity != lane_parity(d)) fail($sformatf("port %0d transmit parity %h, expected %h", p, parity, lane_parity(d)));
    if (!tx_in_frame[p] && !start) begin
      if (!idle) fail($sformatf("port %0d idle transmit word is not all zeros", p));
      return;
    end
    tx_activity = 1;
    if (start) begin
      if (tx_in_frame[p]) fail($sformatf("port %0d start inside a transmitted frame", p));
      tx_in_frame[p] = 1;
      tx_bytes[p].delete();
      tx_start_edge[p] = core_edge;
    end
    for (int i = 0; i < BYTE_COUNT; i++) tx_bytes[p].push_back(d[8*i +: 8]);
    if (!last) begin
      if (empty != 0) fail($sformatf("port %0d empty %0d on a word that is not an end word", p, empty));
      if (tx_bytes[p].size() > tx_frame_limit) begin
        fail($sformatf("port %0d transmitted frame has no end", p));
        tx_in_frame[p] = 0;
      end
      return;
    end
    repeat (empty) void'(tx_bytes[p].pop_back());
    tx_in_frame[p] = 0;
    transmit_frame(p, error);
  endtask

  // The rising edge of tx_fclk lies in the middle of the data eye, at the falling edge of core_clk.
  for (genvar p = 0; p < 4; p++) begin : transmit_monitor
    always @(posedge tx_fclk[p]) transmit_sample(p);
  end

  // FABRIC PASS-THROUGH
  // A word driven after fab_clk edge n must be on fab_out between edges n+2 and n+3.
  logic [511:0] fab_history[4] = '{default: '0};
  int fab_driven = 0;
  int fab_errors = 0;
  bit fab_judged = 1;

  initial begin
    fab_in = '0;
    forever begin
      @(posedge fab_clk);
      #0.2;
      fab_in = {fab_in[478:0], fab_in[511:479]} ^ {16{$urandom}};
      fab_history[fab_driven % 4] = fab_in;
      fab_driven++;
    end
  end

  initial begin
    forever begin
      @(negedge fab_clk);
      if (fab_judged && fab_driven >= 4 && fab_out !== fab_history[(fab_driven - 3) % 4]) begin
        fab_errors++;
        if (fab_errors == 1) fail("fab_out is not fab_in of exactly two fab_clk cycles earlier");
      end
    end
  end

  // REGISTER INTERFACE MASTER
  // Inputs change 100 ps after a cfg_clk edge and the handshakes are sampled 100 ps later, so a
  // handshake seen at a sample point takes place at the next edge.
  bit axi_busy = 0;
  int unsigned cfg_reset_count = 0;
  bit hs_aw = 0;
  bit hs_w = 0;
  bit hs_b = 0;
  bit hs_ar = 0;
  bit hs_r = 0;
  int aw_waiting = 0;
  int w_waiting = 0;
  int writes_open = 0;
  int reads_open = 0;
  int core_reset_edges = -1;    // cfg_clk edges since core_rst_n fell, or -1
  int cfg_reset_edges = -1;
  int unsigned writes_accepted = 0;
  int unsigned reads_accepted = 0;

  task automatic cfg_edge();
    @(posedge cfg_clk);
    #0.1;
  endtask

  // Returns 50 ps after the cfg_clk edge at which the next access of the kind is accepted.
  task automatic wait_accepted(bit write, output bit seen);
    int unsigned start = write ? writes_accepted : reads_accepted;
    seen = 0;
    repeat (200) begin
      @(posedge cfg_clk);
      #0.05;
      if ((write ? writes_accepted : reads_accepted) != start) begin
        seen = 1;
        return;
      end
    end
    fail($sformatf("no AXI %s accepted", write ? "write" : "read"));
  endtask

  initial begin
    s_axi_awvalid = 0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 0;
  end

  // Protocol monitor: every accepted access gets exactly one response of its own.
  initial begin
    forever begin
      @(posedge cfg_clk);
      if (core_reset_edges >= 0) core_reset_edges++;
      if (cfg_reset_edges >= 0) cfg_reset_edges++;
      if (core_reset_edges > 1 && (hs_aw || hs_w || hs_ar))
        fail("AXI access accepted while the core side is in reset");
      if (hs_aw) aw_waiting++;
      if (hs_w) w_waiting++;
      while (aw_waiting > 0 && w_waiting > 0) begin
        aw_waiting--;
        w_waiting--;
        writes_open++;
        writes_accepted++;
      end
      if (hs_ar) begin
        reads_open++;
        reads_accepted++;
      end
      if (hs_b) begin
        if (writes_open == 0) fail("AXI write response without an accepted write");
        else writes_open--;
      end
      if (hs_r) begin
        if (reads_open == 0) fail("AXI read response without an accepted read");
        else reads_open--;
      end
      #0.2;
      hs_aw = s_axi_awvalid && s_axi_awready === 1'b1;
      hs_w = s_axi_wvalid && s_axi_wready === 1'b1;
      hs_b = s_axi_bready && s_axi_bvalid === 1'b1;
      hs_ar = s_axi_arvalid && s_axi_arready === 1'b1;
      hs_r = s_axi_rready && s_axi_rvalid === 1'b1;
      if (cfg_reset_edges > 1) begin
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
          fail("AXI ready high during cfg_rst_n");
        if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) fail("AXI response valid during cfg_rst_n");
      end else if (cfg_reset_edges < 0 && core_running) begin
        if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
          fail("AXI handshake outputs unknown");
      end
    end
  end

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, output bit done, input int aw_delay = 0,
                           input int w_delay = 0, input int b_delay = 0, input bit now = 0);
    int unsigned resets = 0;
    bit aw_done = 0;
    bit w_done = 0;
    bit aw_now = 0;
    bit w_now = 0;
    bit b_now = 0;
    int cycle = 0;
    int ready_cycle = -1;
    done = 0;
    resp = 2'bxx;
    while (axi_busy) @(posedge cfg_clk);
    axi_busy = 1;
    resets = cfg_reset_count;
    if (now) #0.05;
    else cfg_edge();
    s_axi_awaddr = addr;
    s_axi_awprot = 3'($urandom);
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    while (!done && resets == cfg_reset_count) begin
      s_axi_awvalid = !aw_done && cycle >= aw_delay;
      s_axi_wvalid = !w_done && cycle >= w_delay;
      if (aw_done && w_done && ready_cycle < 0) ready_cycle = cycle + b_delay;
      s_axi_bready = ready_cycle >= 0 && cycle >= ready_cycle;
      #0.1;
      aw_now = s_axi_awvalid && s_axi_awready === 1'b1;
      w_now = s_axi_wvalid && s_axi_wready === 1'b1;
      b_now = s_axi_bready && s_axi_bvalid === 1'b1;
      if (b_now) resp = s_axi_bresp;
      cfg_edge();
      if (resets != cfg_reset_count) break;
      if (aw_now) aw_done = 1;
      if (w_now) w_done = 1;
      if (b_now) done = 1;
      cycle++;
      if (cycle > 400) begin
        fail($sformatf("AXI write to %h not completed", addr));
        break;
      end
    end
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    axi_busy = 0;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output bit done, input int r_delay = 0, input bit now = 0);
    int unsigned resets = 0;
    bit ar_done = 0;
    bit ar_now = 0;
    bit r_now = 0;
    int cycle = 0;
    int ready_cycle = -1;
    done = 0;
    resp = 2'bxx;
    data = 'x;
    while (axi_busy) @(posedge cfg_clk);
    axi_busy = 1;
    resets = cfg_reset_count;
    if (now) #0.05;
    else cfg_edge();
    s_axi_araddr = addr;
    s_axi_arprot = 3'($urandom);
    while (!done && resets == cfg_reset_count) begin
      s_axi_arvalid = !ar_done;
      if (ar_done && ready_cycle < 0) ready_cycle = cycle + r_delay;
      s_axi_rready = ready_cycle >= 0 && cycle >= ready_cycle;
      #0.1;
      ar_now = s_axi_arvalid && s_axi_arready === 1'b1;
      r_now = s_axi_rready && s_axi_rvalid === 1'b1;
      if (r_now) begin
        resp = s_axi_rresp;
        data = s_axi_rdata;
      end
      cfg_edge();
      if (resets != cfg_reset_count) break;
      if (ar_now) ar_done = 1;
      if (r_now) done = 1;
      cycle++;
      if (cycle > 400) begin
        fail($sformatf("AXI read of %h not completed", addr));
        break;
      end
    end
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    axi_busy = 0;
  endtask

  // Register access mirrored in the model
  task automatic reg_write(logic [15:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    logic [1:0] resp = '0;
    bit done = 0;
    bit mapped = 0;
    axi_write(addr, data, strb, resp, done);
    if (!done) return;
    mapped = model.write(addr, data, strb);
    if (resp !== (mapped ? RESP_OKAY : RESP_SLVERR))
      fail($sformatf("write of %h answered %b, expected %s", addr, resp, mapped ? "OKAY" : "SLVERR"));
  endtask

  task automatic reg_check(logic [15:0] addr, output logic [31:0] value);
    logic [1:0] resp = '0;
    logic [31:0] expected = '0;
    bit done = 0;
    bit mapped = 0;
    bit exact = 0;
    axi_read(addr, value, resp, done);
    if (!done) return;
    mapped = model.read(addr, expected, exact);
    if (resp !== (mapped ? RESP_OKAY : RESP_SLVERR)) begin
      fail($sformatf("read of %h answered %b, expected %s", addr, resp, mapped ? "OKAY" : "SLVERR"));
    end else if (!mapped && value !== 0) begin
      fail($sformatf("read of unmapped %h returned %h, expected 0", addr, value));
    end else if (mapped && exact && value !== expected) begin
      fail($sformatf("read of %h returned %h, expected %h", addr, value, expected));
    end
  endtask

  task automatic reg_read(logic [15:0] addr);
    logic [31:0] value = '0;
    reg_check(addr, value);
  endtask

  task automatic set_rule(int p, int r, logic [1:0] action, logic [7:0] type_mask, logic [2:0] class_mask,
                          logic [15:0] low, logic [15:0] high, int nth = 1, int release_count = 1,
                          bit restamp = 0, int word = 0, int lane = 0, logic [31:0] mask = '0);
    reg_write(rule_addr(p, r, 1), {high, low});
    reg_write(rule_addr(p, r, 2), {8'd0, 8'(release_count), 16'(nth)});
    reg_write(rule_addr(p, r, 3), {13'd0, 3'(lane), 5'd0, 11'(word)});
    reg_write(rule_addr(p, r, 4), mask);
    reg_write(rule_addr(p, r, 0), {13'd0, class_mask, type_mask, 4'd0, restamp, action, 1'b1});
  endtask

  task automatic clear_rule(int p, int r);
    reg_write(rule_addr(p, r, 0), '0);
  endtask

  task automatic check_port(int p);
    for (int c = 0; c < COUNTER_COUNT; c++) begin
      logic [31:0] value;
      logic [1:0] resp;
      bit done;
      axi_read(count_addr(p, c), value, resp, done);
      if (done && (resp !== RESP_OKAY || value !== model.ports[p].counters[c]))
        fail($sformatf("port %0d %s reads %0d (%b), expected %0d", p, counter_names[c], value, resp,
                       model.ports[p].counters[c]));
    end
    reg_read(port_addr(p, OFFSET_PORT_STATUS));
    reg_read(port_addr(p, OFFSET_WINDOW));
    reg_read(port_addr(p, OFFSET_PORT_CTRL));
  endtask

  task automatic check_all_ports();
    for (int p = 0; p < PORT_COUNT; p++) check_port(p);
  endtask

  // Counters that hold a count are cleared in two halves, and every counter is read after each
  // half, so a clear must reach its own counter and no other. The ports must be quiet.
  task automatic clear_counters();
    int cleared = 0;
    for (int half = 0; half < 2; half++) begin
      for (int p = 0; p < PORT_COUNT; p++) begin
        for (int c = half; c < COUNTER_COUNT; c += 2) begin
          if (model.ports[p].counters[c] != 0) begin
            reg_write(count_addr(p, c), $urandom);
            cleared++;
          end
        end
      end
      check_all_ports();
    end
    note($sformatf("%0d counters cleared", cleared));
  endtask

  // RESETS
  task automatic cfg_moment();
    @(posedge cfg_clk);
    #0.05;
  endtask

  task automatic start_core_reset();
    core_rst_n = 0;
    core_running = 0;
    core_reset_edges = 0;
    model.core_reset();
    for (int p = 0; p < PORT_COUNT; p++) begin
      judge_tx[p] = 0;
      rx_blocked[p] = 1;
      probe_frame[p] = null;
    end
    fork
      begin
        wait_core(4);
        if (!core_rst_n) for (int p = 0; p < PORT_COUNT; p++) tx_quiet_required[p] = 1;
      end
    join_none
  endtask

  task automatic end_core_reset();
    core_rst_n = 1;
    core_edge = 0;
    core_reset_edges = -1;
    core_running = 1;
    for (int p = 0; p < PORT_COUNT; p++) begin
      tx_quiet_required[p] = 0;
      judge_tx[p] = 1;
      if (rx_rst_n[p]) rx_blocked[p] = 0;
      rx_settle[p] = rx_cycle[p] + 24;
    end
  endtask

  task automatic start_cfg_reset();
    cfg_rst_n = 0;
    cfg_reset_count++;
    cfg_reset_edges = 0;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 0;
    s_axi_rready = 0;
    hs_aw = 0;
    hs_w = 0;
    hs_ar = 0;
    hs_b = 0;
    hs_r = 0;
    aw_waiting = 0;
    w_waiting = 0;
    writes_open = 0;
    reads_open = 0;
    model.scratch = 0;
  endtask

  task automatic end_cfg_reset();
    cfg_rst_n = 1;
    cfg_reset_edges = -1;
  endtask

  task automatic start_rx_reset(int p);
    rx_edges(p, 1);
    #0.05;
    rx_rst_n[p] = 0;
    rx_blocked[p] = 1;
    model.ports[p].unsettle(EVENT_RX_ERRORS);
    report_model();
  endtask

  task automatic end_rx_reset(int p);
    rx_edges(p, 1);
    #0.05;
    rx_rst_n[p] = 1;
    if (core_rst_n) rx_blocked[p] = 0;
    rx_settle[p] = rx_cycle[p] + 24;
  endtask

  task automatic power_on_reset();
    #0.1;
    core_rst_n = 0;
    cfg_rst_n = 0;
    rx_rst_n = 4'b0000;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    for (int p = 0; p < PORT_COUNT; p++) rx_blocked[p] = 1;
    wait_core(12);
    for (int p = 0; p < PORT_COUNT; p++) tx_quiet_required[p] = 1;
    wait_core(4);
    for (int p = 0; p < PORT_COUNT; p++) begin
      rx_edges(p, 1);
      #0.05;
      rx_rst_n[p] = 1;
    end
    cfg_moment();
    end_cfg_reset();
    end_core_reset();
    wait_core(40);
  endtask

  // QUIET AND CHECKS
  task automatic drain(int limit = 6000, bit keep_stored = 0, logic [3:0] ports = 4'hF);
    int quiet = 0;
    int cycles = 0;
    while (1) begin
      bit pending = 0;
      tx_activity = 0;
      wait_core(1);
      cycles++;
      for (int p = 0; p < PORT_COUNT; p++) begin
        if (!ports[p]) continue;
        if (rx_queue[p].size() > 0 || tx_in_frame[p] || model.ports[p].waiting(!keep_stored)) pending = 1;
      end
      if (pending || tx_activity) quiet = 0;
      else quiet++;
      if (quiet >= 100) break;
      if (cycles > limit) begin
        for (int p = 0; p < PORT_COUNT; p++) begin
          if (!ports[p]) continue;
          if (model.ports[p].live.size() > 0)
            fail($sformatf("port %0d: %0d expected frames never left, first (%s)", p,
                           model.ports[p].live.size(), model.ports[p].live[0].frame.describe()));
          if (!keep_stored && model.ports[p].stored.size() > 0)
            fail($sformatf("port %0d: %0d stored frames never sent again, first (%s) %s with %0d of %0d later live frames sent",
                           p, model.ports[p].stored.size(), model.ports[p].stored[0].frame.describe(),
                           model.ports[p].stored[0].hold ? "held" : "duplicated",
                           model.ports[p].stored[0].later_sent, model.ports[p].stored[0].release_count));
        end
        break;
      end
    end
    for (int p = 0; p < PORT_COUNT; p++) if (ports[p]) model.ports[p].settle();
    report_model();
  endtask

  // The probe is the latest live frame read when READ_STAMP is sampled, because the caller sends
  // nothing else on the port until the read returns.
  task automatic probe_latency(int p);
    ref_frame f = make_frame(random_range(12, 200), 3'd5, 16'($urandom));
    logic [31:0] stamp = '0;
    logic [1:0] resp = '0;
    bit done = 0;
    int latency = 0;
    int cycles = 0;
    probe_edge[p] = -1;
    probe_frame[p] = f;
    send_frame(p, f);
    while (probe_edge[p] < 0 && cycles < 600) begin
      wait_core(1);
      cycles++;
    end
    if (probe_edge[p] < 0) begin
      fail($sformatf("port %0d latency probe never left", p));
      probe_frame[p] = null;
      return;
    end
    axi_read(port_addr(p, OFFSET_READ_STAMP), stamp, resp, done);
    probe_frame[p] = null;
    if (!done || resp !== RESP_OKAY) begin
      fail($sformatf("port %0d READ_STAMP read failed", p));
      return;
    end
    latency = int'(time_at(probe_edge[p])) - int'(stamp) + 1;
    latency_samples++;
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    if (latency != PIPE_STAGES)
      fail($sformatf("port %0d FIFO read to launch takes %0d core cycles (READ_STAMP %0d, launch at TIME %0d, latest inserted frame launched at TIME %0d)",
                     p, latency, stamp, time_at(probe_edge[p]), time_at(insert_edge[p])));
  endtask

  task automatic check_time();
    logic [31:0] value = '0;
    logic [1:0] resp = '0;
    bit done = 0;
    int unsigned earlier = time_at(core_edge);
    int unsigned after = 0;
    axi_read(ADDR_TIME, value, resp, done);
    after = time_at(core_edge);
    if (resp !== RESP_OKAY || value < earlier || value > after)
      fail($sformatf("TIME read %0d, expected %0d to %0d", value, earlier, after));
  endtask

  // TRAFFIC
  logic [15:0] next_seq[4] = '{default: '0};
  int running = 0;                  // port processes still running

  // A random frame whose DATA sequence numbers are always new and whose acknowledgements lie far
  // outside any window, so that classes never depend on when an acknowledgement arrives.
  function automatic ref_frame random_frame(int p, int low, int high, logic [7:0] types = 8'hFF);
    logic [2:0] code = '0;
    logic [15:0] number = '0;
    do code = 3'($urandom); while (!types[code]);
    if (code == TYPE_DATA) begin
      number = next_seq[p];
      next_seq[p]++;
    end else if (code == TYPE_ACK || code == TYPE_NAK) begin
      number = next_seq[p ^ 1] + 16'h8000 + 16'($urandom % 4096);
    end else begin
      number = 16'($urandom);
    end
    return make_frame(random_range(low, high), code, number);
  endfunction

  task automatic run_ports(int first, int count, int frames, int low, int high, int gap, logic [7:0] types);
    for (int p = first; p < first + count; p++) begin
      running++;
      fork
        automatic int q = p;
        begin
          repeat (frames) send_frame(q, random_frame(q, low, high, types), random_range(0, gap));
          running--;
        end
      join_none
    end
    wait (running == 0);
  endtask

  // Sender that keeps the replay backlog of the port below a bound, so that credits never run out
  // and every outcome stays predictable.
  task automatic paced_send(int p, ref_frame f, int limit, int idle_after = 0);
    while (model.ports[p].outstanding >= limit) @(posedge core_clk);
    send_frame(p, f, idle_after);
  endtask

  // Live frames of a type that no rule of the test takes, so that every held frame becomes due.
  task automatic flush(logic [2:0] code = 3'd4, int count = 4);
    for (int p = 0; p < PORT_COUNT; p++) begin
      for (int i = 0; i < count; i++) send_frame(p, make_frame(random_range(12, 64), code, 16'($urandom)), 1);
    end
  endtask

  // TESTS
  task automatic test_smoke();
    run_ports(0, 4, 60, 12, 600, 3, 8'hFF);
    drain();
    for (int k = 0; k < 3; k++) begin
      for (int p = 0; p < PORT_COUNT; p++) probe_latency(p);
    end
    drain();
    check_time();
    check_all_ports();
  endtask

  task automatic rules_directed(int p);
    logic [15:0] base = 16'hFFF0;
    next_seq[p] = base;

    // Nothing is impaired before impair_enable
    set_rule(p, 0, ACTION_DROP, 8'hFF, 3'b111, 16'h0000, 16'hFFFF);
    for (int i = 0; i < 4; i++) send_frame(p, random_frame(p, 12, 100, 8'b1111_1000), 1);
    drain();

    // Drop ranges, including one across the sequence wrap
    set_rule(p, 0, ACTION_DROP, 8'h01, 3'b111, base + 16'd3, base + 16'd5);
    set_rule(p, 3, ACTION_DROP, 8'h01, 3'b111, 16'hFFFE, 16'h0002, 2);
    // Corrupt with and without restamp, every third and every second match
    set_rule(p, 1, ACTION_CORRUPT, 8'h08, 3'b000, 16'h0000, 16'hFFFF, 3, 1, 0, 0, 3, 32'hA5A5_A5A5);
    set_rule(p, 2, ACTION_CORRUPT, 8'h10, 3'b000, 16'h0000, 16'hFFFF, 2, 1, 1, 1, 7, 32'h0F0F_0F0F);
    reg_write(port_addr(p, OFFSET_PORT_CTRL), 32'h1);

    for (int i = 0; i < 32; i++) send_frame(p, make_frame(random_range(12, 90), TYPE_DATA, base + 16'(i)), 1);
    next_seq[p] = base + 16'd33;
    for (int i = 0; i < 8; i++) send_frame(p, make_frame(random_range(16, 120), 3'd3, 16'($urandom)), 1);
    for (int i = 0; i < 8; i++) send_frame(p, make_frame(random_range(40, 120), 3'd4, 16'($urandom)), 1);
    // Retransmissions and frames out of window
    send_frame(p, make_frame(40, TYPE_DATA, base + 16'd8), 1);
    send_frame(p, make_frame(40, TYPE_DATA, base + 16'd9), 1);
    send_frame(p, make_frame(40, TYPE_DATA, 16'h0003), 1);
    send_frame(p, make_frame(40, TYPE_DATA, 16'h4000), 1);
    send_frame(p, make_frame(40, TYPE_DATA, 16'hC000), 1);
    send_frame(p, make_frame(40, TYPE_DATA, 16'h0010), 1);
    drain();

    // Rewriting RULE_NTH returns the count to 0, so two more type 3 frames do not fire.
    for (int i = 0; i < 4; i++) send_frame(p, make_frame(30, 3'd3, 16'($urandom)), 1);
    drain();
    reg_write(rule_addr(p, 1, 2), {8'd0, 8'd1, 16'd3});
    for (int i = 0; i < 2; i++) send_frame(p, make_frame(30, 3'd3, 16'($urandom)), 1);
    drain();

    // Rule 0 corrupts every second type 6 frame and outranks rule 1, which drops every one. Rule 2
    // compares the ack field of ACK frames, and rule 3 takes retransmissions only.
    set_rule(p, 0, ACTION_CORRUPT, 8'h40, 3'b000, 16'h0000, 16'hFFFF, 2, 1, 1, 0, 5, 32'h0000_FF00);
    set_rule(p, 1, ACTION_DROP, 8'h40, 3'b000, 16'h0000, 16'hFFFF, 1);
    set_rule(p, 2, ACTION_DROP, 8'h02, 3'b000, 16'h9000, 16'h9003, 1);
    set_rule(p, 3, ACTION_DROP, 8'h01, 3'b010, 16'h0000, 16'hFFFF, 1);
    for (int i = 0; i < 6; i++) send_frame(p, make_frame(random_range(12, 120), 3'd6, 16'($urandom)), 1);
    for (int i = 0; i < 8; i++) send_frame(p, make_frame(random_range(12, 60), TYPE_ACK, 16'h8FFE + 16'(i)), 1);
    send_frame(p, make_frame(40, TYPE_DATA, base + 16'd8), 1);
    send_frame(p, make_frame(40, TYPE_DATA, 16'h0003), 1);
    send_frame(p, make_frame(40, TYPE_DATA, 16'h4000), 1);
    send_frame(p, make_frame(40, TYPE_DATA, 16'h0011), 1);
    send_frame(p, make_frame(40, TYPE_DATA, base + 16'd20), 1);
    send_frame(p, make_frame(40, TYPE_DATA, 16'hC000), 1);
    next_seq[p] = base + 16'd34;
    drain();
  endtask

  task automatic rules_random(int p);
    for (int r = 0; r < RULE_COUNT; r++) begin
      logic [15:0] low = next_seq[p] + 16'($urandom % 200) - 16'd50;
      logic [1:0] action = ($urandom % 2 == 0) ? ACTION_DROP : ACTION_CORRUPT;
      set_rule(p, r, action, 8'($urandom) | 8'h01, 3'($urandom), low, low + 16'($urandom % 120),
               random_range(0, 4), 1, 1'($urandom), random_range(0, 3), random_range(0, 7), $urandom);
    end
    for (int i = 0; i < 200; i++) begin
      ref_frame f;
      int kind = random_range(0, 9);
      if (kind < 2) begin
        // retransmission inside the window
        f = make_frame(random_range(12, 130), TYPE_DATA, next_seq[p] - 16'(random_range(1, 40)));
      end else if (kind < 3) begin
        f = make_frame(random_range(12, 130), TYPE_DATA, next_seq[p] + 16'(random_range(100, 30000)));
      end else begin
        f = random_frame(p, 12, 130, 8'hFF);
      end
      send_frame(p, f, random_range(0, 2));
    end
  endtask

  task automatic test_rules();
    for (int p = 0; p < PORT_COUNT; p++) begin
      running++;
      fork
        automatic int q = p;
        begin
          rules_directed(q);
          running--;
        end
      join_none
    end
    wait (running == 0);
    check_all_ports();
    clear_counters();
    for (int p = 0; p < PORT_COUNT; p++) begin
      running++;
      fork
        automatic int q = p;
        begin
          rules_random(q);
          running--;
        end
      join_none
    end
    wait (running == 0);
    drain();
    check_all_ports();

    // Frames of more than 4096 words on the slow ports. The word count stops at its top value, so
    // only the programmed word is corrupted and not the one 4096 words later.
    tx_frame_limit = BYTE_COUNT * 4200;
    for (int p = 1; p < PORT_COUNT; p += 2) begin
      set_rule(p, 0, ACTION_CORRUPT, 8'h80, 3'b000, 16'h0000, 16'hFFFF, 1, 1, 1, p - 1, 2, $urandom | 1);
      send_frame(p, make_frame(BYTE_COUNT * (4096 + p) + 5, 3'd7, 16'($urandom)), 2);
    end
    drain(12000);
    check_all_ports();
  endtask

  // Corrupt with restamp on every length from 64 to 96 bytes, with the mask on the last words.
  task automatic test_fcs_split();
    int word[4] = '{1, 2, 2, 0};
    int lane[4] = '{7, 0, 7, 2};
    for (int p = 0; p < PORT_COUNT; p++) begin
      set_rule(p, 0, ACTION_CORRUPT, 8'h10, 3'b000, 16'h0000, 16'hFFFF, 1, 1, 1, word[p], lane[p], $urandom | 1);
      set_rule(p, 1, ACTION_CORRUPT, 8'h20, 3'b000, 16'h0000, 16'hFFFF, 1, 1, 0, 2, 0, $urandom | 1);
      reg_write(port_addr(p, OFFSET_PORT_CTRL), 32'h1);
    end
    for (int p = 0; p < PORT_COUNT; p++) begin
      running++;
      fork
        automatic int q = p;
        begin
          for (int length = 64; length <= 96; length++) begin
            send_frame(q, make_frame(length, 3'd4, 16'($urandom)), random_range(0, 1));
            send_frame(q, make_frame(length, 3'd4, 16'($urandom)), 0);
            send_frame(q, make_frame(length, 3'd3, 16'($urandom)), 0);
            if (length % 4 == 0) send_frame(q, make_frame(length, 3'd5, 16'($urandom)), 0);
          end
          running--;
        end
      join_none
    end
    wait (running == 0);
    drain();
    check_all_ports();
  endtask

  task automatic test_hold_dup();
    int backlog_phase_b = 0;
    int long_releases[3] = '{255, 200, 130};

    // Full load with holds, duplicates and over-long frames
    for (int p = 0; p < PORT_COUNT; p++) begin
      set_rule(p, 0, ACTION_HOLD, 8'h80, 3'b000, 16'h0000, 16'hFFFF, 1, 2);
      set_rule(p, 1, ACTION_HOLD, 8'h01, 3'b111, 16'h0000, 16'hFFFF, 3, p + 1);
      set_rule(p, 2, ACTION_DUPLICATE, 8'h08, 3'b000, 16'h0000, 16'hFFFF, 2);
      reg_write(port_addr(p, OFFSET_PORT_CTRL), 32'h1);
    end
    for (int p = 0; p < PORT_COUNT; p++) begin
      running++;
      fork
        automatic int q = p;
        begin
          for (int i = 0; i < 100; i++) begin
            ref_frame f;
            int kind = random_range(0, 19);
            if (kind < 12) f = random_frame(q, 64, 256, 8'h01);
            else if (kind < 17) f = make_frame(random_range(64, 256), 3'd3, 16'($urandom));
            else if (kind < 18) f = make_frame(257, 3'd7, 16'($urandom));
            else f = make_frame(random_range(64, 256), 3'd7, 16'($urandom));
            paced_send(q, f, 24, (i % 40 == 39) ? 1 : 0);
          end
          running--;
        end
      join_none
    end
    wait (running == 0);
    flush();
    drain();
    check_all_ports();
    clear_counters();

    // Back-to-back 8-word frames with every fourth held keep being released
    for (int p = 0; p < PORT_COUNT; p++) begin
      clear_rule(p, 0);
      clear_rule(p, 2);
      set_rule(p, 1, ACTION_HOLD, 8'h01, 3'b111, 16'h0000, 16'hFFFF, 4, 1);
    end
    for (int p = 0; p < PORT_COUNT; p++) begin
      running++;
      fork
        automatic int q = p;
        begin
          for (int i = 0; i < 52; i++) begin
            send_frame(q, random_frame(q, 256, 256, 8'h01));
            if (model.ports[q].stored.size() > backlog_phase_b) backlog_phase_b = model.ports[q].stored.size();
          end
          running--;
        end
      join_none
    end
    wait (running == 0);
    for (int p = 0; p < PORT_COUNT; p++)
      note($sformatf("port %0d: %0d held frames wait at the end of the back-to-back frames", p, model.ports[p].stored.size()));
    flush();
    drain();
    if (backlog_phase_b > 3)
      fail($sformatf("held frames not released under full load, %0d were waiting at once", backlog_phase_b));

    // A stored frame longer than its header says is abandoned
    for (int p = 0; p < PORT_COUNT; p++) begin
      clear_rule(p, 1);
      set_rule(p, 0, ACTION_HOLD, 8'h40, 3'b000, 16'h0000, 16'hFFFF, 1, 1);
      set_rule(p, 2, ACTION_DUPLICATE, 8'h20, 3'b000, 16'h0000, 16'hFFFF, 1);
    end
    for (int p = 0; p < PORT_COUNT; p++) begin
      send_frame(p, make_frame(300, 3'd6, 16'($urandom), 200), 2);
      send_frame(p, make_frame(280, 3'd5, 16'($urandom), 100), 2);
      send_frame(p, make_frame(100, 3'd6, 16'($urandom)), 2);
      send_frame(p, make_frame(90, 3'd3, 16'($urandom)), 2);
    end
    drain();
    check_all_ports();

    // A held frame waits with the next stored frame behind it, and each leaves with its own error:
    // a received error, none, and a parity error
    for (int p = 0; p < PORT_COUNT; p++) set_rule(p, 0, ACTION_HOLD, 8'h40, 3'b000, 16'h0000, 16'hFFFF, 1, 3);
    for (int p = 0; p < PORT_COUNT; p++) begin
      for (int k = 0; k < 3; k++) begin
        ref_frame held = make_frame(random_range(40, 250), 3'd6, 16'($urandom));
        ref_frame copied = make_frame(random_range(40, 250), 3'd5, 16'($urandom));
        held.error = k == 0;
        copied.error = k == 1;
        send_frame(p, held, 1, (k == 2) ? 1 : -1);
        send_frame(p, copied, 6);
        for (int i = 0; i < 3; i++) send_frame(p, make_frame(random_range(40, 120), 3'd3, 16'($urandom)), 2);
      end
    end
    drain();
    check_all_ports();

    // Two held frames of 7 words wait whole in the port and leave in the slots of two dropped
    // frames that follow each other at line rate. The FIFO has no room for a gap of 7 words here,
    // and with shared slots the second frame could not be read back within the 8 cycles between.
    for (int p = 0; p < PORT_COUNT; p++) begin
      set_rule(p, 0, ACTION_HOLD, 8'h40, 3'b000, 16'h0000, 16'hFFFF, 1, 1);
      set_rule(p, 1, ACTION_DROP, 8'h80, 3'b000, 16'h0000, 16'hFFFF, 1);
      clear_rule(p, 2);
    end
    for (int p = 0; p < PORT_COUNT; p++) begin
      send_frame(p, make_frame(224, 3'd6, 16'($urandom)));
      send_frame(p, make_frame(224, 3'd6, 16'($urandom)));
      repeat (2) send_frame(p, make_frame(256, 3'd3, 16'($urandom)));
      send_frame(p, make_frame(256, 3'd7, 16'($urandom)));
      send_frame(p, make_frame(256, 3'd7, 16'($urandom)));
      repeat (3) send_frame(p, make_frame(256, 3'd3, 16'($urandom)));
    end
    drain();
    check_all_ports();
    for (int p = 0; p < PORT_COUNT; p++) begin
      if (insert_edge[p] != insert_edge_before[p] + STORE_MAX_WORDS)
        fail($sformatf("port %0d: second held frame launched %0d cycles after the first, expected %0d", p,
                       int'(insert_edge[p]) - int'(insert_edge_before[p]), STORE_MAX_WORDS));
    end

    // Read gaps and removed frames' slots taken by consecutive stored frames, first a held frame of
    // 60 bytes and one of 25 bytes ahead of dropped 1-word frames
    for (int p = 0; p < PORT_COUNT; p++) begin
      set_rule(p, 0, ACTION_HOLD, 8'h80, 3'b000, 16'h0000, 16'hFFFF, 1, 1);
      set_rule(p, 1, ACTION_DROP, 8'h40, 3'b000, 16'h0000, 16'hFFFF, 1);
      set_rule(p, 2, ACTION_DUPLICATE, 8'h20, 3'b000, 16'h0000, 16'hFFFF, 1);
    end
    for (int p = 0; p < PORT_COUNT; p++) store_pair(p, 0, 60, 25, 1);
    drain();
    for (int p = 0; p < PORT_COUNT; p++) check_store_order(p, "held frames of 60 and 25 bytes");
    for (int p = 0; p < PORT_COUNT; p++) begin
      running++;
      fork
        automatic int q = p;
        begin
          store_order_sweep(q);
          running--;
        end
      join_none
    end
    wait (running == 0);
    drain();
    check_all_ports();
    for (int p = 0; p < PORT_COUNT; p++) check_store_order(p, "gap and slot");

    // Long releases with no store behind them
    for (int p = 0; p < PORT_COUNT; p++) begin
      clear_rule(p, 1);
      clear_rule(p, 2);
    end
    foreach (long_releases[k]) begin
      for (int p = 0; p < PORT_COUNT; p++)
        set_rule(p, 0, ACTION_HOLD, 8'h80, 3'b000, 16'h0000, 16'hFFFF, 1, long_releases[k]);
      for (int p = 0; p < PORT_COUNT; p++) begin
        running++;
        fork
          automatic int q = p;
          automatic int release_count = long_releases[k];
          begin
            long_release(q, release_count);
            running--;
          end
        join_none
      end
      wait (running == 0);
      drain();
      for (int p = 0; p < PORT_COUNT; p++) check_long_release(p, long_releases[k]);
    end
    check_all_ports();
  endtask

  // STORE ORDER
  task automatic watch(int p, ref_frame f, bit duplicate = 0);
    watch_item item = new;
    item.frame = f;
    item.duplicate = duplicate;
    watched[p].push_back(item);
  endtask

  // A duplicate's original leaves first, so its copy is the second sighting.
  task automatic check_store_order(int p, string label);
    int unsigned previous = 0;
    int previous_index = -1;
    foreach (watched[p][i]) begin
      watch_item item = watched[p][i];
      int expected = item.duplicate ? 2 : 1;
      int unsigned launch = 0;
      if (item.edges.size() != expected) begin
        fail($sformatf("%s: port %0d stored frame %0d (%s) left the pins %0d times, expected %0d", label, p, i,
                       item.frame.describe(), item.edges.size(), expected));
        continue;
      end
      launch = item.edges[expected - 1];
      if (previous_index >= 0 && launch <= previous)
        fail($sformatf("%s: port %0d stored frame %0d (%s) launched at core edge %0d, ahead of stored frame %0d launched at %0d",
                       label, p, i, item.frame.describe(), launch, previous_index, previous));
      previous = launch;
      previous_index = i;
    end
    watched[p].delete();
  endtask

  function automatic int bytes_in_words(int words);
    return random_range((words > 1) ? BYTE_COUNT * (words - 1) + 1 : MIN_FRAME_BYTES, BYTE_COUNT * words);
  endfunction

  // Two stored frames due together ahead of dropped frames at line rate, the second short enough
  // for their slots. A live DATA frame releases the holds.
  task automatic store_pair(int p, bit duplicate, int first_bytes, int second_bytes, int drop_words,
                            int idle_before = 0);
    logic [2:0] code = duplicate ? 3'd5 : 3'd7;
    ref_frame first = make_frame(first_bytes, code, 16'($urandom));
    ref_frame second = make_frame(second_bytes, code, 16'($urandom));
    watch(p, first, duplicate);
    watch(p, second, duplicate);
    send_frame(p, first);
    send_frame(p, second);
    send_frame(p, random_frame(p, 97, 128, 8'h01), idle_before);
    repeat (12) send_frame(p, make_frame(bytes_in_words(drop_words), 3'd6, 16'($urandom)));
    send_idle(p, 24);
  endtask

  // Duplicates stored back to back, long and short in turn, so that later pairs in the queue meet
  // the same way as the head.
  task automatic store_chain(int p, int long_words, int short_words, int drop_words);
    for (int k = 0; k < 6; k++) begin
      ref_frame f = make_frame(bytes_in_words((k % 2 == 0) ? long_words : short_words), 3'd5, 16'($urandom));
      watch(p, f, 1);
      send_frame(p, f);
    end
    repeat (20) send_frame(p, make_frame(bytes_in_words(drop_words), 3'd6, 16'($urandom)));
    send_idle(p, 40);
  endtask

  // The first stored frame takes a read gap or a dropped frame's slots, and the second fits the
  // dropped frames. A first frame of up to 3 words can still have its words in stages 1 to 3 when
  // a dropped frame read before its gap reaches select, so those meet the dropped frames after 0 to
  // 7 idle words, to move the gap through every offset, and longer ones after 0, 3 or 6. Each set
  // of lengths is also sent as duplicates. The cases are dealt out over the four ports.
  task automatic store_order_sweep(int p);
    int index = 0;
    for (int first = 1; first <= STORE_MAX_WORDS; first++) begin
      for (int drop = 1; drop <= 3; drop++) begin
        for (int second = 1; second <= drop; second++) begin
          for (int variant = 0; variant < 9; variant++) begin
            bit duplicate = variant == 8;
            if (first > 3 && !duplicate && variant % 3 != 0) continue;
            if (index % PORT_COUNT == p)
              store_pair(p, duplicate, bytes_in_words(first), bytes_in_words(second), drop, duplicate ? 0 : variant);
            index++;
          end
        end
      end
    end
    store_chain(p, 2 + p, 1, 1);
    store_chain(p, 3 + p, 1 + p % 2, 2);
  endtask

  // LONG RELEASE
  // The held frame is stored whole before the first later live frame is counted, and no store
  // follows, so the sent count has to keep counting up to release_count after the store. Each
  // later frame is one word with three idle words behind it, so a read gap is free as soon as the
  // held frame is due.
  localparam int RELEASE_SLACK = 4;   // later live frames that may still go ahead of a due frame

  task automatic long_release(int p, int release_count);
    ref_frame held = make_frame(random_range(16, STORE_MAX_BYTES), 3'd7, 16'($urandom));

    watch(p, held);
    send_frame(p, held, 16);
    for (int i = 1; i <= release_count + RELEASE_SLACK; i++) begin
      ref_frame f = make_frame(random_range(16, BYTE_COUNT), 3'd4, 16'($urandom));
      if (i == release_count || i == release_count + RELEASE_SLACK) watch(p, f);
      send_frame(p, f, 3);
    end
  endtask

  task automatic check_long_release(int p, int release_count);
    string label = $sformatf("port %0d hold with release %0d", p, release_count);
    int unsigned launch = 0;
    int unsigned due = 0;
    int unsigned late = 0;

    foreach (watched[p][i]) begin
      if (watched[p][i].edges.size() != 1)
        fail($sformatf("%s: watched frame %0d (%s) left the pins %0d times, expected once", label, i,
                       watched[p][i].frame.describe(), watched[p][i].edges.size()));
    end
    if (watched[p].size() == 3 && watched[p][0].edges.size() == 1 && watched[p][1].edges.size() == 1 &&
        watched[p][2].edges.size() == 1) begin
      launch = watched[p][0].edges[0];
      due = watched[p][1].edges[0];
      late = watched[p][2].edges[0];
      if (launch <= due)
        fail($sformatf("%s: held frame launched at core edge %0d, not after later live frame %0d at %0d", label,
                       launch, release_count, due));
      else if (launch >= late)
        fail($sformatf("%s: held frame launched at core edge %0d, after later live frame %0d at %0d", label,
                       launch, release_count + RELEASE_SLACK, late));
      else
        note($sformatf("%s: held frame launched %0d core cycles after later live frame %0d", label,
                       launch - due, release_count));
    end
    watched[p].delete();
  endtask

  // HOLD BEHIND A LONG LOAD
  // Held frames on port 0 wait behind 32,968 later live frames of 4 words, more than 2^15. The FIFO
  // never has room for a gap of their length under this load and nothing is removed, so they can
  // leave only once the input is idle. With copies set, every 600th live frame is duplicated and
  // its copy queues behind the holds.
  task automatic test_hold_wrap(int held_count, bit copies);
    int later_frames = 32968;
    int stored_count = held_count;
    int unsigned idle_edge = 0;
    logic [31:0] inserted = '0;
    logic [1:0] resp = '0;
    bit done = 0;

    set_rule(0, 0, ACTION_HOLD, 8'h80, 3'b000, 16'h0000, 16'hFFFF, 1, 1);
    if (copies) set_rule(0, 1, ACTION_DUPLICATE, 8'h08, 3'b000, 16'h0000, 16'hFFFF, 1);
    reg_write(port_addr(0, OFFSET_PORT_CTRL), 32'h1);
    for (int k = 0; k < held_count; k++) begin
      ref_frame f = make_frame(STORE_MAX_BYTES - 40 * k, 3'd7, 16'($urandom));
      watch(0, f);
      send_frame(0, f);
    end

    // One idle word in every 4,000
    for (int i = 0; i < later_frames; i++) begin
      bit copied = copies && i % 600 == 599;
      ref_frame f = make_frame(128, copied ? 3'd3 : 3'd4, 16'($urandom));
      if (copied) begin
        watch(0, f, 1);
        stored_count++;
      end
      send_frame(0, f, (i % 1000 == 999) ? 1 : 0);
    end
    while (rx_queue[0].size() > 0) @(posedge core_clk);
    idle_edge = core_edge;
    note($sformatf("%0d live frames sent behind %0d stored frames, input idle from here", later_frames, stored_count));

    send_idle(0, 2000);
    while (rx_queue[0].size() > 0) @(posedge core_clk);
    axi_read(count_addr(0, EVENT_INSERTED), inserted, resp, done);
    if (!done || resp !== RESP_OKAY || inserted !== 32'(stored_count))
      fail($sformatf("port 0 inserted reads %0d (%b) after 2,000 idle cycles, expected %0d", inserted, resp, stored_count));
    for (int k = 0; k < held_count; k++) begin
      if (watched[0][k].edges.size() > 0)
        note($sformatf("held frame %0d launched %0d core cycles after the input went idle", k,
                       int'(watched[0][k].edges[0]) - int'(idle_edge)));
    end
    check_store_order(0, "hold behind a long load");
    drain();
    check_all_ports();
  endtask

  // Inserted frames are never matched again, even by rules that take retransmissions.
  task automatic test_reinsert();
    for (int p = 0; p < PORT_COUNT; p++) begin
      logic [15:0] base = 16'(1000 * (p + 1));
      next_seq[p] = base;
      set_rule(p, 0, ACTION_HOLD, 8'h01, 3'b011, base + 16'd2, base + 16'd2, 1, 1);
      set_rule(p, 1, ACTION_DUPLICATE, 8'h01, 3'b010, base + 16'd5, base + 16'd6, 1);
      set_rule(p, 2, ACTION_CORRUPT, 8'h01, 3'b010, base + 16'd1, base + 16'd3, 2, 1, 1, 0, 4, 32'h1111_1111);
      set_rule(p, 3, ACTION_DUPLICATE, 8'h08, 3'b111, 16'h0000, 16'hFFFF, 1);
      set_rule(p, 4, ACTION_HOLD, 8'h10, 3'b111, 16'h0000, 16'hFFFF, 2, 2);
      set_rule(p, 5, ACTION_HOLD, 8'h80, 3'b000, 16'h0000, 16'hFFFF, 1, 1);
      reg_write(port_addr(p, OFFSET_PORT_CTRL), 32'h1);
    end
    for (int p = 0; p < PORT_COUNT; p++) begin
      running++;
      fork
        automatic int q = p;
        automatic logic [15:0] base = 16'(1000 * (q + 1));
        begin
          begin
            for (int i = 0; i < 10; i++) send_frame(q, make_frame(random_range(40, 250), TYPE_DATA, base + 16'(i)), 2);
            send_frame(q, make_frame(120, TYPE_DATA, base + 16'd5), 2);
            send_frame(q, make_frame(120, TYPE_DATA, base + 16'd6), 2);
            send_frame(q, make_frame(120, TYPE_DATA, base + 16'd1), 2);
            send_frame(q, make_frame(120, TYPE_DATA, base + 16'd3), 2);
            send_frame(q, make_frame(120, TYPE_DATA, base + 16'd2), 2);
            for (int i = 0; i < 12; i++) send_frame(q, make_frame(random_range(40, 250), 3'(3 + i % 3), 16'($urandom)), 1);
            for (int i = 10; i < 16; i++) send_frame(q, make_frame(random_range(40, 250), TYPE_DATA, base + 16'(i)), 1);
          end
          running--;
        end
      join_none
    end
    wait (running == 0);
    drain();

    // A held frame sent again right behind a live frame leaves READ_STAMP at the live frame.
    for (int p = 0; p < PORT_COUNT; p++) begin
      send_frame(p, make_frame(random_range(40, 200), 3'd7, 16'($urandom)), 2);
      wait_core(40);
      probe_latency(p);
    end
    drain();
    check_all_ports();
  endtask

  task automatic test_bank_stress();
    for (int p = 0; p < PORT_COUNT; p++) begin
      set_rule(p, 0, ACTION_DUPLICATE, 8'h01, 3'b111, 16'h0000, 16'hFFFF, 1);
      set_rule(p, 1, ACTION_HOLD, 8'h08, 3'b000, 16'h0000, 16'hFFFF, 1, 1);
      reg_write(port_addr(p, OFFSET_PORT_CTRL), 32'h1);
    end
    for (int p = 0; p < PORT_COUNT; p++) begin
      running++;
      fork
        automatic int q = p;
        begin
          for (int i = 0; i < 90; i++) begin
            int length = (i % 7 == 6) ? random_range(12, 224) : 256;
            if (i % 2 == 0) paced_send(q, random_frame(q, length, length, 8'h01), 28);
            else paced_send(q, make_frame(length, 3'd3, 16'($urandom)), 28);
          end
          running--;
        end
      join_none
    end
    wait (running == 0);
    flush();
    drain();
    check_all_ports();
  endtask

  task automatic window_pair(int a, int b);
    logic [15:0] s = 16'(100 + 500 * a);
    logic [3:0] pair = 4'(1 << a) | 4'(1 << b);
    next_seq[a] = s;

    // New frames set the window
    for (int i = 0; i < 10; i++) send_frame(a, make_frame(random_range(20, 100), TYPE_DATA, s + 16'(i)), 2);
    drain(6000, 0, pair);
    reg_read(port_addr(a, OFFSET_WINDOW));
    reg_read(port_addr(a, OFFSET_PORT_STATUS));

    // An ACK moves oldest, a dropped one does not, a held one does when it is sent
    set_rule(b, 0, ACTION_DROP, 8'h02, 3'b000, s + 16'd5, s + 16'd5, 1);
    set_rule(b, 1, ACTION_HOLD, 8'h02, 3'b000, s + 16'd7, s + 16'd7, 1, 2);
    reg_write(port_addr(b, OFFSET_PORT_CTRL), 32'h1);
    send_frame(b, make_frame(24, TYPE_ACK, s + 16'd4), 2);
    drain(6000, 0, pair);
    reg_read(port_addr(a, OFFSET_WINDOW));
    send_frame(b, make_frame(24, TYPE_ACK, s + 16'd5), 2);
    drain(6000, 0, pair);
    reg_read(port_addr(a, OFFSET_WINDOW));
    send_frame(b, make_frame(24, TYPE_ACK, s + 16'd7), 2);
    drain(2000, 1, pair);
    reg_read(port_addr(a, OFFSET_WINDOW));
    send_frame(b, make_frame(40, 3'd3, 16'($urandom)), 2);
    send_frame(b, make_frame(40, 3'd3, 16'($urandom)), 2);
    drain(6000, 0, pair);
    reg_read(port_addr(a, OFFSET_WINDOW));

    // Acknowledgements behind the window, with a bad FCS or with error are ignored
    send_frame(b, make_frame(24, TYPE_ACK, s - 16'd20), 2);
    drain(6000, 0, pair);
    send_frame(b, make_frame(24, TYPE_ACK, s + 16'd3), 2);
    drain(6000, 0, pair);
    begin
      ref_frame bad = make_frame(24, TYPE_ACK, s + 16'd9);
      bad.bytes[20] ^= 8'h01;
      send_frame(b, bad, 2);
      drain(6000, 0, pair);
      bad = make_frame(24, TYPE_ACK, s + 16'd9);
      bad.error = 1;
      send_frame(b, bad, 2);
      drain(6000, 0, pair);
    end
    reg_read(port_addr(a, OFFSET_WINDOW));
    send_frame(b, make_frame(24, TYPE_NAK, s + 16'd8), 2);
    drain(6000, 0, pair);
    reg_read(port_addr(a, OFFSET_WINDOW));

    // Classes against the moved window, seen by the counters and by class masks
    set_rule(a, 0, ACTION_DROP, 8'h01, 3'b100, 16'h0000, 16'hFFFF, 2);
    set_rule(a, 1, ACTION_CORRUPT, 8'h01, 3'b010, 16'h0000, 16'hFFFF, 1, 1, 1, 0, 6, 32'h0101_0101);
    set_rule(a, 2, ACTION_HOLD, 8'h01, 3'b001, s + 16'd12, s + 16'd12, 1, 1);
    reg_write(port_addr(a, OFFSET_PORT_CTRL), 32'h1);
    send_frame(a, make_frame(60, TYPE_DATA, s + 16'd6), 2);
    send_frame(a, make_frame(60, TYPE_DATA, s + 16'd8), 2);
    send_frame(a, make_frame(60, TYPE_DATA, s + 16'd9), 2);
    send_frame(a, make_frame(60, TYPE_DATA, s + 16'd10), 2);
    send_frame(a, make_frame(60, TYPE_DATA, s + 16'd11), 2);
    send_frame(a, make_frame(60, TYPE_DATA, s - 16'd50), 2);
    send_frame(a, make_frame(60, TYPE_DATA, s + 16'd12), 2);
    send_frame(a, make_frame(60, 3'd3, 16'($urandom)), 2);
    send_frame(a, make_frame(60, TYPE_DATA, s + 16'd13), 2);
    drain(6000, 0, pair);
    reg_read(port_addr(a, OFFSET_WINDOW));

    // An acknowledgement beyond next relearns the window
    send_frame(b, make_frame(24, TYPE_ACK, s + 16'd40), 2);
    drain(6000, 0, pair);
    reg_read(port_addr(a, OFFSET_WINDOW));
    send_frame(a, make_frame(60, TYPE_DATA, s + 16'd40), 2);
    drain(6000, 0, pair);
    reg_read(port_addr(a, OFFSET_WINDOW));
    for (int r = 0; r < 3; r++) begin
      clear_rule(a, r);
      clear_rule(b, r);
    end
  endtask

  task automatic test_window();
    for (int p = 0; p < PORT_COUNT; p++) reg_read(port_addr(p, OFFSET_PORT_STATUS));
    fork
      window_pair(0, 1);
      window_pair(3, 2);
    join
    fork
      window_pair(1, 0);
      window_pair(2, 3);
    join
    check_all_ports();
  endtask

  task automatic test_credit();
    for (int p = 0; p < PORT_COUNT; p++) begin
      set_rule(p, 0, ACTION_HOLD, 8'h10, 3'b000, 16'h0000, 16'hFFFF, 1, 8);
      reg_write(port_addr(p, OFFSET_PORT_CTRL), 32'h1);
    end
    for (int p = 0; p < PORT_COUNT; p++) begin
      running++;
      fork
        automatic int q = p;
        begin
          for (int i = 0; i < CREDITS; i++) send_frame(q, make_frame(random_range(12, 96), 3'd4, 16'(i)));
          running--;
        end
      join_none
    end
    wait (running == 0);
    drain(2000, 1);
    for (int p = 0; p < PORT_COUNT; p++) reg_read(port_addr(p, OFFSET_PORT_STATUS));
    for (int p = 0; p < PORT_COUNT; p++) begin
      send_frame(p, make_frame(random_range(20, 96), 3'd4, 16'd999), 1);
    end
    drain(2000, 1);
    for (int p = 0; p < PORT_COUNT; p++) begin
      reg_read(count_addr(p, EVENT_SKIPPED_CREDIT));
      reg_read(count_addr(p, EVENT_HELD));
    end
    for (int p = 0; p < PORT_COUNT; p++) begin
      running++;
      fork
        automatic int q = p;
        begin
          for (int i = 0; i < 10; i++) send_frame(q, make_frame(random_range(12, 200), 3'd3, 16'($urandom)), 3);
          running--;
        end
      join_none
    end
    wait (running == 0);
    drain(8000);
    check_all_ports();
    clear_counters();
  endtask

  // Background frames of types that no rule of the reset test takes.
  bit background_on[4] = '{default: '0};

  // The background waits for a nearly empty queue, so that directed frames of the same port get in.
  task automatic background(int p);
    while (background_on[p]) begin
      while (rx_queue[p].size() > 2) @(posedge core_clk);
      send_frame(p, make_frame(random_range(12, 200), 3'(random_range(3, 5)), 16'($urandom)), random_range(0, 4));
    end
  endtask

  task automatic reset_rules();
    for (int p = 0; p < PORT_COUNT; p++) begin
      set_rule(p, 0, ACTION_HOLD, 8'h40, 3'b000, 16'h0000, 16'h7FFF, 1, 3);
      set_rule(p, 1, ACTION_HOLD, 8'h40, 3'b000, 16'h8000, 16'hFFFF, 1, 200);
      reg_write(port_addr(p, OFFSET_PORT_CTRL), 32'h1);
    end
  endtask

  task automatic start_background();
    for (int p = 0; p < PORT_COUNT; p++) begin
      if (background_on[p]) continue;
      background_on[p] = 1;
      fork
        automatic int q = p;
        background(q);
      join_none
    end
  endtask

  task automatic stop_background();
    for (int p = 0; p < PORT_COUNT; p++) background_on[p] = 0;
    for (int p = 0; p < PORT_COUNT; p++) begin
      while (rx_queue[p].size() > 0) @(posedge core_clk);
    end
  endtask

  // CUT FRAMES
  // The model is told which word carries the parity error, so that it can judge a cut frame.
  task automatic send_bad_parity(int p, ref_frame f, int bad_word, int idle_after = 0, bit may_cut = 0,
                                 int stop_word = -1, int stop_periods = 0);
    f.parity_word = bad_word;
    send_frame(p, f, idle_after, bad_word, may_cut, stop_word, stop_periods);
  endtask

  task automatic expect_count(int p, int c, int expected);
    logic [31:0] value = '0;
    logic [1:0] resp = '0;
    bit done = 0;
    axi_read(count_addr(p, c), value, resp, done);
    if (!done || resp !== RESP_OKAY || value !== 32'(expected))
      fail($sformatf("port %0d %s reads %0d, expected %0d", p, counter_names[c], value, expected));
  endtask

  // First core edge after the drive of the word at the head of a queue that held nothing else
  task automatic first_word_driven(int p, output int unsigned driven);
    int queued = rx_queue[p].size();
    while (rx_queue[p].size() == queued) @(posedge core_clk);
    driven = core_edge;
  endtask

  // Core edges from the drive of a frame's first word to its FIFO read, from the launch of a
  // frame of the given length sent alone on an idle port
  task automatic read_latency(int p, int length, output int latency);
    ref_frame f = make_frame(length, 3'd4, 16'($urandom));
    int unsigned driven = 0;
    int cycles = 0;
    latency = -1;
    probe_edge[p] = -1;
    probe_frame[p] = f;
    send_frame(p, f);
    first_word_driven(p, driven);
    while (probe_edge[p] < 0 && cycles < 200) begin
      wait_core(1);
      cycles++;
    end
    probe_frame[p] = null;
    if (probe_edge[p] < 0) fail($sformatf("port %0d: the frame that times the receive reset never left", p));
    else latency = probe_edge[p] - (PIPE_STAGES - 1) - int'(driven);
  endtask

  // A 10-word frame whose receive reset falls once the core side has begun to read it and rises
  // 20 cycles later. It must end with an all-zero end word with error. The core side starts a
  // frame only once several of its words are in the FIFO, so after four reads the receive side
  // has written all ten and a reset would cut nothing. The reset falls after the first read
  // instead, when the words up to the bad one are in the FIFO and the last two are not.
  task automatic rx_reset_cut(int p, int bad_word);
    ref_frame f = make_frame(316, 3'd4, 16'($urandom));
    longint cuts = model.ports[p].cut_seen;
    int unsigned driven = 0;
    int latency = 0;

    wait_core(20);
    read_latency(p, f.length(), latency);
    if (latency < 0) return;
    wait_core(20);
    send_bad_parity(p, f, bad_word);
    first_word_driven(p, driven);
    while (core_edge < driven + latency) @(posedge core_clk);
    start_rx_reset(p);
    wait_core(20);
    end_rx_reset(p);

    // Next frame after both sides are out of reset
    send_idle(p, 40);
    send_frame(p, make_frame(100, 3'd3, 16'($urandom)), 1);
    drain();
    if (model.ports[p].cut_seen != cuts + 1)
      fail($sformatf("port %0d: the frame read at the receive reset did not end with an all-zero end word with error", p));
  endtask

  task automatic test_resets();
    logic [31:0] value = '0;
    logic [1:0] resp = '0;
    bit done = 0;

    reset_rules();
    start_background();

    // Each receive reset alone, in mid-frame, with a held frame waiting
    note("each receive reset");
    for (int p = 0; p < PORT_COUNT; p++) begin
      background_on[p] = 0;
      while (rx_queue[p].size() > 0) @(posedge core_clk);
      wait_core(40);
      send_frame(p, make_frame(100, 3'd6, 16'h0100), 2);
      for (int i = 0; i < 2; i++) send_frame(p, make_frame(60, 3'd3, 16'($urandom)), 1);
      wait_core(80);
      send_frame(p, make_frame(600, 3'd4, 16'($urandom)), 0);
      send_frame(p, make_frame(200, 3'd5, 16'($urandom)), 0);
      rx_edges(p, 8);
      fork
        begin
          axi_read(port_addr(p, OFFSET_PORT_CTRL), value, resp, done);
          if (!done || resp !== RESP_OKAY || value !== 32'h1)
            fail($sformatf("read across the receive reset of port %0d answered %b with %h", p, resp, value));
        end
        begin
          bit seen;
          wait_accepted(0, seen);
          if (seen) start_rx_reset(p);
        end
      join
      rx_edges(p, 30);
      // The next start is driven in the first cycle after the reset ends.
      end_rx_reset(p);
      send_frame(p, make_frame(150, 3'd3, 16'($urandom)), 0);
      for (int i = 0; i < 5; i++) send_frame(p, make_frame(random_range(20, 150), 3'd3, 16'($urandom)), 2);
      wait_core(100);
      start_background();
    end
    stop_background();
    drain();
    check_all_ports();

    // Core reset in mid-traffic and in mid-access. The held frames wait for 200 later frames and are lost.
    // Before it, the rules that no frame uses hold a one in every stored bit, enable aside, and rule 1's
    // range starts at 8000, so that each rule register that the reset misses reads other than zero.
    note("core reset");
    for (int p = 0; p < PORT_COUNT; p++) begin
      for (int r = 2; r < RULE_COUNT; r++) begin
        reg_write(rule_addr(p, r, 0), 32'hFFFF_FFFE);
        for (int f = 1; f < 5; f++) reg_write(rule_addr(p, r, f), 32'hFFFF_FFFF);
        for (int f = 0; f < 5; f++) reg_read(rule_addr(p, r, f));
      end
    end
    for (int p = 0; p < PORT_COUNT; p++) send_frame(p, make_frame(80, 3'd6, 16'h9000), 1);
    wait_core(60);
    start_background();
    wait_core(50);
    fork
      begin
        axi_read(count_addr(1, EVENT_RX_FRAMES), value, resp, done);
        if (!done || resp !== RESP_SLVERR)
          fail($sformatf("read accepted before core reset answered %b, expected SLVERR", resp));
      end
      begin
        bit seen;
        wait_accepted(0, seen);
        start_core_reset();
      end
    join
    stop_background();
    fork
      begin
        // Valid through the end of the reset, so it is accepted in the first cycle it can be.
        axi_read(ADDR_ID, value, resp, done);
        if (!done || resp !== RESP_OKAY || value !== ID_VALUE)
          fail($sformatf("read of ID across core reset answered %b with %h", resp, value));
      end
      begin
        wait_core(24);
        cfg_moment();
        end_core_reset();
        for (int p = 0; p < PORT_COUNT; p++) send_frame(p, make_frame(120, 3'd3, 16'($urandom)), 1);
      end
    join
    for (int p = 0; p < PORT_COUNT; p++) begin
      for (int i = 0; i < 4; i++) send_frame(p, make_frame(random_range(20, 150), 3'd6, 16'h9000), 1);
    end
    drain();
    check_time();
    // Every field of every rule reads its reset value.
    for (int p = 0; p < PORT_COUNT; p++) begin
      for (int r = 0; r < RULE_COUNT; r++) begin
        for (int f = 0; f < 5; f++) reg_read(rule_addr(p, r, f));
      end
    end
    reg_read(ADDR_SCRATCH);
    check_all_ports();

    // Register interface reset in mid-access, then an access in the first cycle after it
    note("register interface reset");
    reset_rules();
    reg_write(ADDR_SCRATCH, 32'h1234_5678);
    start_background();
    fork
      axi_read(ADDR_ID, value, resp, done);
      begin
        bit seen;
        wait_accepted(0, seen);
        start_cfg_reset();
      end
    join
    if (done) fail("read cancelled by cfg_rst_n was answered");
    note("read cancelled by cfg_rst_n");
    for (int p = 0; p < PORT_COUNT; p++) send_frame(p, make_frame(100, 3'd6, 16'h0200), 1);
    repeat (6) @(posedge cfg_clk);
    cfg_moment();
    end_cfg_reset();
    begin
      logic [1:0] read_resp = '0;
      logic [31:0] expected = 0;
      axi_read(ADDR_SCRATCH, value, read_resp, done, 0, 1);
      if (!done || read_resp !== RESP_OKAY || value !== expected)
        fail($sformatf("read in the first cycle after cfg_rst_n answered %b with %h, expected 0", read_resp, value));
    end
    fork
      begin
        logic [1:0] write_resp = '0;
        axi_write(port_addr(2, OFFSET_PORT_CTRL), 32'h0, 4'hF, write_resp, done);
      end
      begin
        bit seen;
        wait_accepted(1, seen);
        start_cfg_reset();
      end
    join
    if (done) fail("write cancelled by cfg_rst_n was answered");
    note("write cancelled by cfg_rst_n");
    repeat (5) @(posedge cfg_clk);
    cfg_moment();
    end_cfg_reset();
    begin
      logic [1:0] write_resp = '0;
      axi_write(port_addr(2, OFFSET_PORT_CTRL), 32'h1, 4'hF, write_resp, done, 0, 0, 0, 1);
      if (!done || write_resp !== RESP_OKAY)
        fail($sformatf("write in the first cycle after cfg_rst_n answered %b", write_resp));
      void'(model.write(port_addr(2, OFFSET_PORT_CTRL), 32'h1, 4'hF));
    end
    reg_read(port_addr(2, OFFSET_PORT_CTRL));
    reg_read(ADDR_SCRATCH);
    stop_background();
    for (int k = 0; k < 3; k++) begin
      for (int p = 0; p < PORT_COUNT; p++) send_frame(p, make_frame(60, 3'd3, 16'($urandom)), 1);
    end
    drain();
    check_all_ports();

    // Frames cut by a receive reset, first with a parity error in a word that was read and no
    // rules, then under a corrupt rule with restamp that must leave the all-zero end word alone
    note("frames cut by a receive reset");
    clear_counters();
    for (int p = 0; p < PORT_COUNT; p++) begin
      clear_rule(p, 0);
      clear_rule(p, 1);
      rx_reset_cut(p, 3);
      expect_count(p, EVENT_PARITY_ERRORS, 1);
      expect_count(p, EVENT_RX_ERRORS, 1);
      expect_count(p, EVENT_FCS_ERRORS, 1);

      set_rule(p, 0, ACTION_CORRUPT, 8'hFF, 3'b111, 16'h0000, 16'hFFFF, 1, 1, 1, 1633, 7, 32'hD886_0DE1);
      rx_reset_cut(p, -1);
      expect_count(p, EVENT_RX_ERRORS, 2);
      expect_count(p, EVENT_FCS_ERRORS, 2);
      clear_rule(p, 0);
    end
    check_all_ports();
  endtask

  // Waits for a moment at which the core, register, fabric and scan clocks are low, so that a
  // change of scan_mode makes no edge in their domains. The receive clocks have phases that leave
  // no such moment, and an extra edge there only captures one more idle word.
  task automatic clocks_low();
    repeat (100000) begin
      #0.01;
      if (!core_clk && !cfg_clk && !fab_clk && !scan_clk) return;
    end
    fail("no moment with the core, register, fabric and scan clocks low");
  endtask

  // With scan_mode set, every domain runs on scan_clk (so tx_fclk is scan_clk inverted) and the
  // synchronized resets stay inactive, so a core reset pulse leaves TIME counting. The traffic
  // must be quiet and the register interface idle.
  task automatic check_scan_mode();
    logic [31:0] earlier = '0;
    logic [31:0] after = '0;
    logic [1:0] resp = '0;
    bit done = 0;
    int scan_edges = 0;
    axi_read(ADDR_TIME, earlier, resp, done);
    core_running = 0;
    fab_judged = 0;
    for (int p = 0; p < PORT_COUNT; p++) judge_tx[p] = 0;
    clocks_low();
    scan_mode = 1;
    for (int k = 0; k < 12; k++) begin
      @(posedge scan_clk);
      scan_edges++;
      #1;
      if (tx_fclk !== 4'b0000) fail($sformatf("tx_fclk %b while scan_clk is high in scan mode", tx_fclk));
      if (k == 2) core_rst_n = 0;
      if (k == 8) core_rst_n = 1;
      @(negedge scan_clk);
      #1;
      if (tx_fclk !== 4'b1111) fail($sformatf("tx_fclk %b while scan_clk is low in scan mode", tx_fclk));
    end
    clocks_low();
    scan_mode = 0;
    core_running = 1;
    for (int p = 0; p < PORT_COUNT; p++) judge_tx[p] = 1;
    repeat (4) @(posedge fab_clk);
    fab_judged = 1;
    axi_read(ADDR_TIME, after, resp, done);
    if (!done || resp !== RESP_OKAY || after < earlier + 32'(scan_edges))
      fail($sformatf("TIME reads %0d after %0d scan_clk cycles in scan mode, %0d before", after, scan_edges, earlier));
  endtask

  task automatic test_axi();
    logic [31:0] value = '0;
    logic [1:0] resp = '0;
    logic [1:0] write_resp = '0;
    bit done = 0;
    bit write_done = 0;
    logic [15:0] unmapped[12] = '{16'h0010, 16'h00FC, 16'h0200, 16'h0FFC, 16'h1010, 16'h10FC, 16'h1114,
                                   16'h111C, 16'h1200, 16'h13FC, 16'h2000, 16'hFFFC};
    logic [15:0] read_only[3] = '{ADDR_ID, ADDR_CONFIG, ADDR_TIME};

    // Map and reset values
    reg_read(ADDR_ID);
    reg_read(ADDR_CONFIG);
    reg_read(ADDR_SCRATCH);
    check_time();
    check_time();
    for (int p = 0; p < PORT_COUNT; p++) begin
      reg_read(port_addr(p, OFFSET_PORT_CTRL));
      reg_read(port_addr(p, OFFSET_PORT_STATUS));
      for (int f = 0; f < 5; f++) begin
        reg_read(rule_addr(p, 0, f));
        reg_read(rule_addr(p, RULE_COUNT - 1, f));
      end
    end

    // Writable bits of the port and rule registers, reserved bits read 0
    for (int p = 0; p < PORT_COUNT; p++) begin
      reg_write(port_addr(p, OFFSET_PORT_CTRL), 32'hFFFF_FFFF);
      reg_read(port_addr(p, OFFSET_PORT_CTRL));
      reg_write(port_addr(p, OFFSET_PORT_CTRL), 32'hFFFF_FFFE);
      reg_read(port_addr(p, OFFSET_PORT_CTRL));
      for (int r = p % 2; r < RULE_COUNT; r += 3) begin
        for (int f = 0; f < 5; f++) begin
          if ((r + f + p) % 3 == 0) begin
            reg_write(rule_addr(p, r, f), 32'hFFFF_FFFF);
            reg_read(rule_addr(p, r, f));
          end
          reg_write(rule_addr(p, r, f), $urandom);
          reg_read(rule_addr(p, r, f));
        end
      end
    end

    // Strobes
    reg_write(ADDR_SCRATCH, 32'hFFFF_FFFF);
    for (int s = 0; s < 16; s++) begin
      reg_write(ADDR_SCRATCH, $urandom, 4'(s));
      reg_read(ADDR_SCRATCH);
    end
    reg_write(rule_addr(1, 3, 4), 32'h0000_0000);
    reg_write(rule_addr(1, 3, 4), 32'hAABB_CCDD, 4'b0101);
    reg_read(rule_addr(1, 3, 4));

    // Every byte of every port and rule register, written and then left alone by a write of its
    // complement
    for (int p = 0; p < PORT_COUNT; p++) begin
      reg_write(port_addr(p, OFFSET_PORT_CTRL), 32'h1);
      reg_write(port_addr(p, OFFSET_PORT_CTRL), 32'h0, 4'b1110);
      reg_read(port_addr(p, OFFSET_PORT_CTRL));
      reg_write(port_addr(p, OFFSET_PORT_CTRL), 32'h0, 4'b0001);
      reg_read(port_addr(p, OFFSET_PORT_CTRL));
      for (int k = 0; k < 2; k++) begin
        logic [3:0] strobe = k ? 4'b0101 : 4'b1010;
        for (int r = 0; r < RULE_COUNT; r++) begin
          for (int f = 0; f < 5; f++) begin
            logic [31:0] data = $urandom;
            reg_write(rule_addr(p, r, f), data);
            reg_write(rule_addr(p, r, f), ~data, strobe);
            reg_read(rule_addr(p, r, f));
          end
        end
      end
    end

    // Writes to read-only registers are answered and change nothing
    begin
      logic [31:0] stamp[PORT_COUNT];
      for (int p = 0; p < PORT_COUNT; p++) begin
        axi_read(port_addr(p, OFFSET_READ_STAMP), stamp[p], resp, done);
        if (!done || resp !== RESP_OKAY) fail($sformatf("port %0d READ_STAMP read failed", p));
      end
      foreach (read_only[i]) begin
        reg_write(read_only[i], $urandom);
        reg_read(read_only[i]);
      end
      check_time();
      for (int p = 0; p < PORT_COUNT; p++) begin
        reg_write(port_addr(p, OFFSET_PORT_STATUS), $urandom);
        reg_write(port_addr(p, OFFSET_WINDOW), $urandom);
        reg_write(port_addr(p, OFFSET_READ_STAMP), $urandom);
        reg_read(port_addr(p, OFFSET_PORT_STATUS));
        reg_read(port_addr(p, OFFSET_WINDOW));
        axi_read(port_addr(p, OFFSET_READ_STAMP), value, resp, done);
        if (!done || resp !== RESP_OKAY || value !== stamp[p])
          fail($sformatf("port %0d READ_STAMP reads %h (%b) after a write, expected %h", p, value, resp, stamp[p]));
      end
    end

    // Addresses outside the map answer SLVERR and change nothing
    foreach (unmapped[i]) begin
      reg_read(unmapped[i]);
      reg_write(unmapped[i], $urandom);
    end
    reg_read(ADDR_SCRATCH);
    reg_read(rule_addr(0, 0, 4));

    // Write channels in either order, and held responses
    begin
      logic [31:0] data = $urandom;
      axi_write(ADDR_SCRATCH, data, 4'hF, write_resp, write_done, 0, 3, 2);
      void'(model.write(ADDR_SCRATCH, data, 4'hF));
      if (!write_done || write_resp !== RESP_OKAY) fail("write with late data failed");
      reg_read(ADDR_SCRATCH);
      data = $urandom;
      axi_write(ADDR_SCRATCH, data, 4'hF, write_resp, write_done, 4, 0, 0);
      void'(model.write(ADDR_SCRATCH, data, 4'hF));
      if (!write_done || write_resp !== RESP_OKAY) fail("write with late address failed");
      axi_read(ADDR_SCRATCH, value, resp, done, 3);
      if (!done || resp !== RESP_OKAY || value !== data) fail("read with a held response failed");
    end

    // Write and read in the same cycle, write first
    for (int k = 0; k < 3; k++) begin
      logic [31:0] data = $urandom;
      logic [15:0] addr = (k == 0) ? ADDR_SCRATCH : rule_addr(k, k, 4);
      fork
        axi_write(addr, data, 4'hF, write_resp, write_done);
        begin
          logic [31:0] read_value = '0;
          logic [1:0] read_resp = '0;
          int cycle = 0;
          @(posedge cfg_clk);
          #0.1;
          s_axi_araddr = addr;
          s_axi_arvalid = 1;
          s_axi_rready = 1;
          while (cycle < 100) begin
            #0.1;
            if (s_axi_arvalid && s_axi_arready === 1'b1) begin
              @(posedge cfg_clk);
              #0.1;
              s_axi_arvalid = 0;
              continue;
            end
            if (s_axi_rvalid === 1'b1) begin
              read_value = s_axi_rdata;
              read_resp = s_axi_rresp;
              @(posedge cfg_clk);
              #0.1;
              s_axi_rready = 0;
              break;
            end
            @(posedge cfg_clk);
            #0.1;
            cycle++;
          end
          if (read_resp !== RESP_OKAY || read_value !== data)
            fail($sformatf("read in the same cycle as a write returned %h, expected the written %h", read_value, data));
        end
      join
      void'(model.write(addr, data, 4'hF));
      if (!write_done || write_resp !== RESP_OKAY) fail("write in the same cycle as a read failed");
    end

    // Counter clear
    for (int p = 0; p < PORT_COUNT; p++) begin
      reg_write(port_addr(p, OFFSET_PORT_CTRL), 32'h0);
      for (int i = 0; i < 3; i++) send_frame(p, make_frame(random_range(12, 80), 3'd3, 16'($urandom)), 1);
      send_frame(p, make_frame(9, 3'd3, 16'($urandom)), 1);
    end
    drain();
    check_all_ports();
    for (int p = 0; p < PORT_COUNT; p++) begin
      reg_write(count_addr(p, p % 2), $urandom);
      reg_write(count_addr(p, EVENT_FCS_ERRORS), 32'h0);
    end
    check_all_ports();
    check_scan_mode();
    check_all_ports();
  endtask

  task automatic overflow_sender(int p);
    int sent = 0;
    longint cuts = model.ports[p].cut_seen;
    for (int i = 0; i < 12; i++) send_frame(p, make_frame(random_range(12, 32), 3'd4, 16'(i)));
    while (model.ports[p].cut_seen == cuts && sent < 1300) begin
      send_bad_parity(p, make_frame(608, 3'd3, 16'($urandom)), 0, 0, 1);
      sent++;
    end
    if (model.ports[p].cut_seen == cuts) fail($sformatf("port %0d: no FIFO overflow without idle words", p));
  endtask

  task automatic test_framing();
    // Parity errors, a start inside a frame, an end outside a frame, runts and received errors
    for (int p = 0; p < PORT_COUNT; p++) begin
      set_rule(p, 0, ACTION_DROP, 8'h20, 3'b000, 16'h0000, 16'hFFFF, 1);
      reg_write(port_addr(p, OFFSET_PORT_CTRL), 32'h1);
    end
    for (int p = 0; p < PORT_COUNT; p++) begin
      running++;
      fork
        automatic int q = p;
        begin
          begin
            ref_frame f;
            ref_frame open;
            ref_frame seen;
            rx_item item;
            send_frame(q, make_frame(100, 3'd3, 16'($urandom)), 1);
            send_frame(q, make_frame(130, 3'd4, 16'($urandom)), 1, 2);
            send_frame(q, make_frame(40, 3'd3, 16'($urandom)), 1, 0);
            send_idle(q, 2, 1);

            // end outside a frame, with junk around it
            item = junk_word();
            item.last = 1;
            item.error = 1;
            item.empty = 5'd7;
            queue_room(q);
            rx_queue[q].push_back(item);
            send_idle(q, 1, 1);

            // start inside a frame after three words, then after one
            for (int k = 0; k < 2; k++) begin
              int kept = (k == 0) ? 3 : 1;
              open = make_frame(200, 3'd4, 16'($urandom));
              seen = new;
              for (int i = 0; i < BYTE_COUNT * kept; i++) seen.bytes.push_back(open.bytes[i]);
              seen.error = 1;
              queue_room(q);
              for (int w = 0; w < kept; w++) begin
                item = frame_word(open, w);
                if (w == 0) item.frame = seen;
                rx_queue[q].push_back(item);
              end
              send_frame(q, make_frame(70, 3'd3, 16'($urandom)), 1);
            end

            // receive clock stopped after nine words of thirteen: the frame ends with an all-zero
            // end word with error, and the rest of it is discarded
            send_frame(q, make_frame(400, 3'd3, 16'($urandom)), 0, -1, 0, 8, 40);
            send_frame(q, make_frame(70, 3'd4, 16'($urandom)), 1);

            // runts pass whatever the rules say, and count as FCS errors
            for (int length = 1; length < MIN_FRAME_BYTES; length += 3) begin
              send_frame(q, make_frame(length, 3'd5, 16'($urandom)), 1);
            end
            send_frame(q, make_frame(64, 3'd5, 16'($urandom)), 1);

            // received error
            f = make_frame(77, 3'd3, 16'($urandom));
            f.error = 1;
            send_frame(q, f, 1);
            send_frame(q, make_frame(33, 3'd4, 16'($urandom)), 1);
          end
          running--;
        end
      join_none
    end
    wait (running == 0);
    drain();
    check_all_ports();
    for (int p = 0; p < PORT_COUNT; p++) begin
      if (model.ports[p].cut_seen != 1)
        fail($sformatf("port %0d: %0d frames cut, expected the one in flight when the receive clock stopped", p,
                       model.ports[p].cut_seen));
    end
    clear_counters();

    // Frames cut by a stopped receive clock, each with a parity error in a word that is read. The
    // clock stops after word 8 of 13, and right after the end word of a 10-word frame, which then
    // runs dry. Ports 2 and 3 corrupt every frame with a restamp that must leave the all-zero end
    // words alone.
    for (int p = 2; p < PORT_COUNT; p++)
      set_rule(p, 0, ACTION_CORRUPT, 8'hFF, 3'b111, 16'h0000, 16'hFFFF, 1, 1, 1, 1633, 7, 32'hD886_0DE1);
    for (int p = 0; p < PORT_COUNT; p++) begin
      running++;
      fork
        automatic int q = p;
        begin
          send_idle(q, 20);
          send_bad_parity(q, make_frame(400, 3'd3, 16'($urandom)), 2, 0, 0, 8, 40);
          send_frame(q, make_frame(70, 3'd4, 16'($urandom)), 1);
          send_bad_parity(q, make_frame(316, 3'd4, 16'($urandom)), 3, 0, 0, 9, 40);
          send_frame(q, make_frame(70, 3'd3, 16'($urandom)), 1);
          running--;
        end
      join_none
    end
    wait (running == 0);
    drain();
    for (int p = 0; p < PORT_COUNT; p++) begin
      if (model.ports[p].cut_seen != 3)
        fail($sformatf("port %0d: %0d of the 2 frames in flight when the receive clock stopped were cut", p,
                       model.ports[p].cut_seen - 1));
      expect_count(p, EVENT_PARITY_ERRORS, 2);
      expect_count(p, EVENT_RX_ERRORS, 2);
      expect_count(p, EVENT_FCS_ERRORS, 2);
    end
    check_all_ports();
    for (int p = 2; p < PORT_COUNT; p++) set_rule(p, 0, ACTION_DROP, 8'h20, 3'b000, 16'h0000, 16'hFFFF, 1);
    clear_counters();

    // FIFO overflow: duplicates of short frames raise the FIFO fill, then a sender on a fast
    // receive clock breaks the idle-word rule until a frame is cut. Each long frame has a parity
    // error in its first word, which the cut frame counts too.
    for (int p = 0; p < PORT_COUNT; p += 2) begin
      clear_rule(p, 0);
      set_rule(p, 1, ACTION_DUPLICATE, 8'h10, 3'b000, 16'h0000, 16'h000F, 1);
    end
    for (int p = 0; p < PORT_COUNT; p++) begin
      running++;
      fork
        automatic int q = p;
        begin
          if (q % 2 == 0) overflow_sender(q);
          else repeat (30) send_frame(q, make_frame(random_range(12, 300), 3'd3, 16'($urandom)), 1, random_range(-40, 9));
          running--;
        end
      join_none
    end
    wait (running == 0);
    drain(8000);
    check_all_ports();
  endtask

  task automatic test_workload();
    int probe_every = 700;
    int traffic_cycles = 9000;
    int unsigned start_edge = 0;
    int unsigned end_edge = 0;
    bit traffic_on = 1;

    for (int p = 0; p < PORT_COUNT; p++) begin
      set_rule(p, 0, ACTION_HOLD, 8'h01, 3'b111, 16'h0000, 16'hFFFF, 2, 1);
      set_rule(p, 1, ACTION_DUPLICATE, 8'h08, 3'b000, 16'h0000, 16'hFFFF, 1);
      reg_write(port_addr(p, OFFSET_PORT_CTRL), 32'h1);
    end
    for (int p = 0; p < PORT_COUNT; p++) begin
      running++;
      fork
        automatic int q = p;
        begin
          begin
            int unsigned next_probe = core_edge + 200 + 170 * q;
            repeat (q) send_idle(q, 3);
            while (traffic_on) begin
              if (core_edge >= next_probe) begin
                probe_latency(q);
                next_probe = core_edge + probe_every;
              end else if (random_range(0, 15) == 0) begin
                paced_send(q, make_frame(256, 3'd3, 16'($urandom)), 12);
              end else begin
                paced_send(q, random_frame(q, 256, 256, 8'h01), 12);
              end
            end
          end
          running--;
        end
      join_none
    end
    wait_core(400);
    measuring = 1;
    start_edge = core_edge;
    wait_core(traffic_cycles);
    end_edge = core_edge;
    measuring = 0;
    traffic_on = 0;
    wait (running == 0);
    flush();
    drain(8000);
    check_all_ports();
    window_cycles = end_edge - start_edge;
    $display("workload: %0d stored words and %0d inserted words in %0d core cycles", window_stored_words,
             window_inserted_words, window_cycles);
    $display("FIGURE replay_accesses_per_cycle %0.3f",
             real'(window_stored_words + window_inserted_words) / real'(window_cycles));
    $display("FIGURE unimpaired_latency_cycles %0d", latency_max);
    $display("FIGURE unimpaired_latency_spread_cycles %0d", latency_max - latency_min);
    if (latency_samples < 8) fail($sformatf("only %0d latency samples", latency_samples));
  endtask

  // MAIN
  int limit_cycles = 0;         // watchdog, about twice the longest run seen
  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    for (int p = 0; p < PORT_COUNT; p++) next_seq[p] = 16'($urandom);
    case (test_name)
      "framing", "axi": limit_cycles = 40000;
      "rules": limit_cycles = 36000;
      "workload": limit_cycles = 30000;
      "hold_dup": limit_cycles = 56000;
      "resets": limit_cycles = 26000;
      "hold_wrap", "hold_wrap_queue": limit_cycles = 300000;
      default: limit_cycles = 16000;
    endcase
    power_on_reset();
    case (test_name)
      "smoke": test_smoke();
      "rules": test_rules();
      "fcs_split": test_fcs_split();
      "hold_dup": test_hold_dup();
      "reinsert": test_reinsert();
      "bank_stress": test_bank_stress();
      "window": test_window();
      "credit": test_credit();
      "resets": test_resets();
      "axi": test_axi();
      "workload": test_workload();
      "framing": test_framing();
      "hold_wrap": test_hold_wrap(1, 0);
      "hold_wrap_queue": test_hold_wrap(3, 1);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    report_model();
    for (int p = 0; p < PORT_COUNT; p++) begin
      $display("port %0d: %0d live frames, %0d cut, %0d lost, %0d sent again, largest backlog %0d", p,
               model.ports[p].live_seen, model.ports[p].cut_seen, model.ports[p].missing_seen,
               model.ports[p].counters[EVENT_INSERTED], model.ports[p].largest_backlog);
    end
    if (fab_errors > 1) fail($sformatf("fab_out was wrong in %0d fab_clk cycles", fab_errors));
    $display("test %s: %0d core cycles, %0d errors", test_name, core_edge, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #1;
    wait (limit_cycles > 0);
    #(limit_cycles * core_period);
    fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, limit_cycles));
    $display("BENCH FAIL");
    $finish;
  end

endmodule

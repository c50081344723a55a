`timescale 1ns / 1ps
module lire_reset_skew_tb;

  // CLOCKS AND RESETS
  logic core_clk = '0;
  logic cfg_clk = '0;
  logic fab_clk = '0;
  logic scan_clk = '0;
  logic [3:0] rx_fclk = '0;
  wire [3:0] tx_fclk;
  logic core_rst_n = '1;
  logic cfg_rst_n = '1;
  logic [3:0] rx_rst_n = '1;
  real core_period = 0.941;

  // STREAMS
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

  // Force list of the core reset's entry points, written by scripts/reset_skew_places.py
  `include "places.svh"

  localparam logic [15:0] ADDR_TIME = 16'h0008;
  localparam int LAUNCH_AFTER_READ = 9;   // TIME steps from a frame's FIFO read to its launch
  localparam int RELEASE_EDGES = 2;       // TIME is n - 2 after core_clk edge n

  int errors = 0;
  int unsigned core_edge = 0;             // core_clk rising edges since the pin rose
  int launch_edge[4] = '{default: -1};

  function automatic logic [15:0] read_stamp_addr(int p);
    return 16'(32'h1000 + 32'h400 * p + 32'h00C);
  endfunction

  function automatic logic [7:0] lane_parity(logic [255:0] d);
    logic [7:0] result = '0;
    for (int i = 0; i < 8; i++) result[i] = ^d[32*i +: 32];
    return result;
  endfunction

  // CLOCKS
  initial begin
    realtime next_edge = 1.0;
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
    #0.37;
    forever begin
      fab_clk = 1;
      #0.5;
      fab_clk = 0;
      #0.5;
    end
  end

  always @(posedge core_clk) core_edge++;

  // RECEIVE
  // Each receive clock runs 200 ppm from core_clk, and its word changes 300 ps after the edge.
  logic [271:0] rx_queue[4][$];

  for (genvar p = 0; p < 4; p++) begin : receive_port
    initial begin
      realtime next_edge = 0.2 + 0.23 * p;
      real period = core_period * ((p % 2 == 0) ? 1.0 - 200.0e-6 : 1.0 + 200.0e-6);
      forever begin
        #(next_edge - $realtime);
        rx_fclk[p] = 1;
        #0.3;
        if (rx_queue[p].size() > 0) {rx_error[p], rx_empty[p], rx_end[p], rx_start[p], rx_parity[p], rx_data[p]} = 272'(rx_queue[p].pop_front());
        else {rx_error[p], rx_empty[p], rx_end[p], rx_start[p], rx_parity[p], rx_data[p]} = '0;
        next_edge += period / 2.0;
        #(next_edge - $realtime);
        rx_fclk[p] = 0;
        next_edge += period / 2.0;
      end
    end
  end

  // A two-word frame of 40 bytes, type 3, which no rule takes.
  task automatic send_frame(int p);
    for (int w = 0; w < 2; w++) begin
      logic [255:0] d = '0;
      for (int i = 0; i < 8; i++) d[32*i +: 32] = $urandom;
      if (w == 0) d[7:0] = 8'h03;
      if (w == 1) d[255:64] = '0;
      rx_queue[p].push_back({1'b0, (w == 1) ? 5'd24 : 5'd0, w == 1, w == 0, lane_parity(d), d});
    end
  endtask

  // TRANSMIT
  for (genvar p = 0; p < 4; p++) begin : transmit_monitor
    always @(posedge tx_fclk[p]) begin
      if (tx_start[p] === 1'b1 && launch_edge[p] < 0) launch_edge[p] = int'(core_edge);
    end
  end

  // REGISTER READS
  // The address is driven 100 ps after a cfg_clk edge and the handshakes are sampled 100 ps later,
  // so a handshake seen there takes place at the next edge.
  task automatic cfg_edge();
    @(posedge cfg_clk);
    #0.1;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output int unsigned accept_edge);
    bit accepted = 0;
    int cycles = 0;
    cfg_edge();
    s_axi_araddr = addr;
    s_axi_arvalid = 1;
    while (!accepted && cycles < 200) begin
      #0.1;
      accepted = s_axi_arready === 1'b1;
      cfg_edge();
      cycles++;
    end
    accept_edge = core_edge;
    s_axi_arvalid = 0;
    s_axi_rready = 1;
    accepted = 0;
    data = 'x;
    while (!accepted && cycles < 200) begin
      #0.1;
      accepted = s_axi_rvalid === 1'b1;
      data = s_axi_rdata;
      cfg_edge();
      cycles++;
    end
    s_axi_rready = 0;
    if (!accepted) begin
      $display("RESET SKEW ERROR read of %h not answered", addr);
      errors++;
    end
  endtask

  // RESET AND CHECK
  // The pin rises 300 ps after a core_clk edge. A place held low stays low for one more core
  // period, so its synchronizer sees the pin's rise one cycle after the others.
  int unsigned base_offset = 0;

  task automatic reset_and_check(int place);
    string name = (place < 0) ? "none" : place_names[place];
    logic [31:0] value = '0;
    logic [31:0] stamp[4];
    int unsigned accept_edge = 0;
    int unsigned offset = 0;
    int lag = 0;
    int cycles = 0;
    int misses = 0;

    core_rst_n = 0;
    repeat (16) @(posedge core_clk);
    @(posedge cfg_clk);
    #0.3;
    if (place >= 0) hold_place(place);
    core_rst_n = 1;
    core_edge = 0;
    #(core_period);
    if (place >= 0) release_place(place);

    // One frame on every port
    repeat (64) @(posedge core_clk);
    for (int p = 0; p < 4; p++) begin
      launch_edge[p] = -1;
      send_frame(p);
    end
    while (cycles < 200 && (launch_edge[0] < 0 || launch_edge[1] < 0 || launch_edge[2] < 0 || launch_edge[3] < 0)) begin
      @(posedge core_clk);
      cycles++;
    end

    // TIME of the top, as an offset from the edge that accepts its read
    for (int k = 0; k < 3; k++) begin
      axi_read(ADDR_TIME, value, accept_edge);
      if (k == 0) offset = accept_edge - value;
      else if (accept_edge - value != offset) begin
        $display("RESET SKEW ERROR place %s: TIME reads are %0d and %0d cycles behind the read edge", name, offset,
                 accept_edge - value);
        errors++;
      end
    end
    if (place < 0) base_offset = offset;
    lag = int'(offset) - int'(base_offset);

    // Every port's READ_STAMP against the top's TIME at the launch
    for (int p = 0; p < 4; p++) begin
      int launch_time = 0;
      if (launch_edge[p] < 0) begin
        $display("MISS place %s: port %0d launched no frame", name, p);
        misses++;
        continue;
      end
      axi_read(read_stamp_addr(p), stamp[p], accept_edge);
      launch_time = launch_edge[p] - RELEASE_EDGES - lag;
      if (launch_time != int'(stamp[p]) + LAUNCH_AFTER_READ) begin
        $display("MISS place %s: port %0d launched at TIME %0d of the top, READ_STAMP %0d + %0d is %0d", name, p,
                 launch_time, stamp[p], LAUNCH_AFTER_READ, int'(stamp[p]) + LAUNCH_AFTER_READ);
        misses++;
      end
    end
    if (misses == 0) $display("place %s: the top's TIME lags by %0d, every port's READ_STAMP + %0d is the top's TIME at its launch",
                              name, lag, LAUNCH_AFTER_READ);
    errors += misses;
  endtask

  // MAIN
  initial begin
    int failed = 0;
    #0.1;
    core_rst_n = 0;
    cfg_rst_n = 0;
    rx_rst_n = '0;
    repeat (16) @(posedge core_clk);
    rx_rst_n = '1;
    @(posedge cfg_clk);
    #0.3;
    cfg_rst_n = 1;

    reset_and_check(-1);
    for (int place = 0; place < PLACE_COUNT; place++) begin
      int earlier = errors;
      reset_and_check(place);
      if (errors != earlier) failed++;
    end
    if (errors == 0) $display("RESET SKEW PASS at every place of core_rst_n in the core_clk domain (%0d)", PLACE_COUNT);
    else $display("RESET SKEW FAIL at %0d of %0d places of core_rst_n in the core_clk domain, %0d errors", failed,
                  PLACE_COUNT, errors);
    $finish;
  end

  initial begin
    #20000;
    $display("RESET SKEW ERROR watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule

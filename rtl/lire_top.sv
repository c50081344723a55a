// Top of the link-retry impairment engine with its four port partitions, replay buffer and registers.
module lire_top (
  // RECEIVE AND TRANSMIT, PORT 0
  input  logic [255:0] rx0_data,
  input  logic [7:0]   rx0_parity,
  input  logic         rx0_start,
  input  logic         rx0_end,
  input  logic [4:0]   rx0_empty,
  input  logic         rx0_error,
  output logic [255:0] tx0_data,
  output logic [7:0]   tx0_parity,
  output logic         tx0_start,
  output logic         tx0_end,
  output logic [4:0]   tx0_empty,
  output logic         tx0_error,

  // RECEIVE AND TRANSMIT, PORT 1
  input  logic [255:0] rx1_data,
  input  logic [7:0]   rx1_parity,
  input  logic         rx1_start,
  input  logic         rx1_end,
  input  logic [4:0]   rx1_empty,
  input  logic         rx1_error,
  output logic [255:0] tx1_data,
  output logic [7:0]   tx1_parity,
  output logic         tx1_start,
  output logic         tx1_end,
  output logic [4:0]   tx1_empty,
  output logic         tx1_error,

  // RECEIVE AND TRANSMIT, PORT 2
  input  logic [255:0] rx2_data,
  input  logic [7:0]   rx2_parity,
  input  logic         rx2_start,
  input  logic         rx2_end,
  input  logic [4:0]   rx2_empty,
  input  logic         rx2_error,
  output logic [255:0] tx2_data,
  output logic [7:0]   tx2_parity,
  output logic         tx2_start,
  output logic         tx2_end,
  output logic [4:0]   tx2_empty,
  output logic         tx2_error,

  // RECEIVE AND TRANSMIT, PORT 3
  input  logic [255:0] rx3_data,
  input  logic [7:0]   rx3_parity,
  input  logic         rx3_start,
  input  logic         rx3_end,
  input  logic [4:0]   rx3_empty,
  input  logic         rx3_error,
  output logic [255:0] tx3_data,
  output logic [7:0]   tx3_parity,
  output logic         tx3_start,
  output logic         tx3_end,
  output logic [4:0]   tx3_empty,
  output logic         tx3_error,

  // FORWARDED CLOCKS AND RECEIVE RESETS
  input  logic [3:0]   rx_fclk,
  input  logic [3:0]   rx_rst_n,
  output logic [3:0]   tx_fclk,

  // CORE
  input  logic         core_clk,
  input  logic         core_rst_n,

  // REGISTER INTERFACE
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   s_axi_awprot,  // ignored, every access is served alike
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   s_axi_arprot,  // ignored, every access is served alike
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // FABRIC PASS-THROUGH
  input  logic         fab_clk,
  input  logic [511:0] fab_in,
  output logic [511:0] fab_out,

  // TEST
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  scan_in,  // chains 32 to 39 are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]  scan_out
);

  // CLOCKS
  logic clk;
  logic cfg_clock;
  logic fab_clock;

  lire_clock_select u_core_clock_select (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk)
  );

  lire_clock_select u_cfg_clock_select (
    .clk_func  (cfg_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (cfg_clock)
  );

  lire_clock_select u_fab_clock_select (
    .clk_func  (fab_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (fab_clock)
  );

  // RESETS
  // The partitions take their core reset from u_core_reset_sync too, so the whole core_clk
  // domain leaves reset on one edge.
  logic core_rst_n_sync;
  logic cfg_rst_n_sync;
  logic rst;
  logic cfg_rst;

  lire_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n_async (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (core_rst_n_sync)
  );

  lire_reset_sync u_cfg_reset_sync (
    .clk         (cfg_clock),
    .rst_n_async (cfg_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (cfg_rst_n_sync)
  );

  // The AXI ready outputs are timed against cfg_clk, so the core reset that
  // gates them is synchronized a second time on cfg_clk. A core_clk register
  // would launch them half a cfg period late.
  logic core_rst_n_cfg;

  lire_reset_sync u_core_reset_cfg_sync (
    .clk         (cfg_clock),
    .rst_n_async (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (core_rst_n_cfg)
  );

  assign rst = ~core_rst_n_sync;
  assign cfg_rst = ~cfg_rst_n_sync;

  // PARTITION SIGNALS
  logic [3:0]             store_valid;
  logic [3:0]             store_first;
  logic [3:0]             store_last;
  logic [3:0][255:0]      store_data;
  logic [3:0][4:0]        store_empty;
  logic [3:0]             store_error;
  logic [3:0][lire_pkg::SENT_BITS-1:0] store_release_at;
  logic [3:0]             store_abort;
  logic [3:0]             credit_return;
  logic [3:0]             insert_desc_valid;
  logic [3:0][3:0]        insert_desc_words;
  logic [3:0][4:0]        insert_desc_empty;
  logic [3:0]             insert_desc_error;
  logic [3:0][lire_pkg::SENT_BITS-1:0] insert_desc_release_at;
  logic [3:0]             insert_valid;
  logic [3:0][3:0]        insert_index;
  logic [3:0][255:0]      insert_data;
  logic [3:0]             insert_coming;
  logic [3:0][3:0]        insert_coming_index;
  logic [3:0]             insert_take;
  logic [3:0]             partner_out_valid;
  logic [3:0][15:0]       partner_out_ack;
  logic [3:0]             partner_in_valid;
  logic [3:0][15:0]       partner_in_ack;
  logic [3:0][15:0]       event_pulse;
  logic [3:0]             reg_valid;
  logic [3:0]             reg_write;
  logic [3:0][7:0]        reg_addr;
  logic [31:0]            reg_wdata;
  logic [3:0][3:0]        reg_wstrb;
  logic [3:0][31:0]       reg_rdata;

  // PORT 0
  lire_port u_port0 (
    .rx_data                (rx0_data),
    .rx_parity              (rx0_parity),
    .rx_start               (rx0_start),
    .rx_end                 (rx0_end),
    .rx_empty               (rx0_empty),
    .rx_error               (rx0_error),
    .rx_fclk                (rx_fclk[0]),
    .rx_rst_n               (rx_rst_n[0]),
    .tx_data                (tx0_data),
    .tx_parity              (tx0_parity),
    .tx_start               (tx0_start),
    .tx_end                 (tx0_end),
    .tx_empty               (tx0_empty),
    .tx_error               (tx0_error),
    .tx_fclk                (tx_fclk[0]),
    .core_clk               (clk),
    .core_reset_n           (core_rst_n_sync),
    .scan_clk               (scan_clk),
    .scan_en                (scan_en),
    .scan_mode              (scan_mode),
    .scan_in                (scan_in[7:0]),
    .scan_out               (scan_out[7:0]),
    .reg_valid              (reg_valid[0]),
    .reg_write              (reg_write[0]),
    .reg_addr               (reg_addr[0]),
    .reg_wdata              (reg_wdata),
    .reg_wstrb              (reg_wstrb[0]),
    .reg_rdata              (reg_rdata[0]),
    .store_valid            (store_valid[0]),
    .store_first            (store_first[0]),
    .store_last             (store_last[0]),
    .store_data             (store_data[0]),
    .store_empty            (store_empty[0]),
    .store_error            (store_error[0]),
    .store_release_at       (store_release_at[0]),
    .store_abort            (store_abort[0]),
    .credit_return          (credit_return[0]),
    .insert_desc_valid      (insert_desc_valid[0]),
    .insert_desc_words      (insert_desc_words[0]),
    .insert_desc_empty      (insert_desc_empty[0]),
    .insert_desc_error      (insert_desc_error[0]),
    .insert_desc_release_at (insert_desc_release_at[0]),
    .insert_valid           (insert_valid[0]),
    .insert_index           (insert_index[0]),
    .insert_data            (insert_data[0]),
    .insert_coming          (insert_coming[0]),
    .insert_coming_index    (insert_coming_index[0]),
    .insert_take            (insert_take[0]),
    .partner_out_valid      (partner_out_valid[0]),
    .partner_out_ack        (partner_out_ack[0]),
    .partner_in_valid       (partner_in_valid[0]),
    .partner_in_ack         (partner_in_ack[0]),
    .event_pulse            (event_pulse[0])
  );

  // PORT 1
  lire_port u_port1 (
    .rx_data                (rx1_data),
    .rx_parity              (rx1_parity),
    .rx_start               (rx1_start),
    .rx_end                 (rx1_end),
    .rx_empty               (rx1_empty),
    .rx_error               (rx1_error),
    .rx_fclk                (rx_fclk[1]),
    .rx_rst_n               (rx_rst_n[1]),
    .tx_data                (tx1_data),
    .tx_parity              (tx1_parity),
    .tx_start               (tx1_start),
    .tx_end                 (tx1_end),
    .tx_empty               (tx1_empty),
    .tx_error               (tx1_error),
    .tx_fclk                (tx_fclk[1]),
    .core_clk               (clk),
    .core_reset_n           (core_rst_n_sync),
    .scan_clk               (scan_clk),
    .scan_en                (scan_en),
    .scan_mode              (scan_mode),
    .scan_in                (scan_in[15:8]),
    .scan_out               (scan_out[15:8]),
    .reg_valid              (reg_valid[1]),
    .reg_write              (reg_write[1]),
    .reg_addr               (reg_addr[1]),
    .reg_wdata              (reg_wdata),
    .reg_wstrb              (reg_wstrb[1]),
    .reg_rdata              (reg_rdata[1]),
    .store_valid            (store_valid[1]),
    .store_first            (store_first[1]),
    .store_last             (store_last[1]),
    .store_data             (store_data[1]),
    .store_empty            (store_empty[1]),
    .store_error            (store_error[1]),
    .store_release_at       (store_release_at[1]),
    .store_abort            (store_abort[1]),
    .credit_return          (credit_return[1]),
    .insert_desc_valid      (insert_desc_valid[1]),
    .insert_desc_words      (insert_desc_words[1]),
    .insert_desc_empty      (insert_desc_empty[1]),
    .insert_desc_error      (insert_desc_error[1]),
    .insert_desc_release_at (insert_desc_release_at[1]),
    .insert_valid           (insert_valid[1]),
    .insert_index           (insert_index[1]),
    .insert_data            (insert_data[1]),
    .insert_coming          (insert_coming[1]),
    .insert_coming_index    (insert_coming_index[1]),
    .insert_take            (insert_take[1]),
    .partner_out_valid      (partner_out_valid[1]),
    .partner_out_ack        (partner_out_ack[1]),
    .partner_in_valid       (partner_in_valid[1]),
    .partner_in_ack         (partner_in_ack[1]),
    .event_pulse            (event_pulse[1])
  );

  // PORT 2
  lire_port u_port2 (
    .rx_data                (rx2_data),
    .rx_parity              (rx2_parity),
    .rx_start               (rx2_start),
    .rx_end                 (rx2_end),
    .rx_empty               (rx2_empty),
    .rx_error               (rx2_error),
    .rx_fclk                (rx_fclk[2]),
    .rx_rst_n               (rx_rst_n[2]),
    .tx_data                (tx2_data),
    .tx_parity              (tx2_parity),
    .tx_start               (tx2_start),
    .tx_end                 (tx2_end),
    .tx_empty               (tx2_empty),
    .tx_error               (tx2_error),
    .tx_fclk                (tx_fclk[2]),
    .core_clk               (clk),
    .core_reset_n           (core_rst_n_sync),
    .scan_clk               (scan_clk),
    .scan_en                (scan_en),
    .scan_mode              (scan_mode),
    .scan_in                (scan_in[23:16]),
    .scan_out               (scan_out[23:16]),
    .reg_valid              (reg_valid[2]),
    .reg_write              (reg_write[2]),
    .reg_addr               (reg_addr[2]),
    .reg_wdata              (reg_wdata),
    .reg_wstrb              (reg_wstrb[2]),
    .reg_rdata              (reg_rdata[2]),
    .store_valid            (store_valid[2]),
    .store_first            (store_first[2]),
    .store_last             (store_last[2]),
    .store_data             (store_data[2]),
    .store_empty            (store_empty[2]),
    .store_error            (store_error[2]),
    .store_release_at       (store_release_at[2]),
    .store_abort            (store_abort[2]),
    .credit_return          (credit_return[2]),
    .insert_desc_valid      (insert_desc_valid[2]),
    .insert_desc_words      (insert_desc_words[2]),
    .insert_desc_empty      (insert_desc_empty[2]),
    .insert_desc_error      (insert_desc_error[2]),
    .insert_desc_release_at (insert_desc_release_at[2]),
    .insert_valid           (insert_valid[2]),
    .insert_index           (insert_index[2]),
    .insert_data            (insert_data[2]),
    .insert_coming          (insert_coming[2]),
    .insert_coming_index    (insert_coming_index[2]),
    .insert_take            (insert_take[2]),
    .partner_out_valid      (partner_out_valid[2]),
    .partner_out_ack        (partner_out_ack[2]),
    .partner_in_valid       (partner_in_valid[2]),
    .partner_in_ack         (partner_in_ack[2]),
    .event_pulse            (event_pulse[2])
  );

  // PORT 3
  lire_port u_port3 (
    .rx_data                (rx3_data),
    .rx_parity              (rx3_parity),
    .rx_start               (rx3_start),
    .rx_end                 (rx3_end),
    .rx_empty               (rx3_empty),
    .rx_error               (rx3_error),
    .rx_fclk                (rx_fclk[3]),
    .rx_rst_n               (rx_rst_n[3]),
    .tx_data                (tx3_data),
    .tx_parity              (tx3_parity),
    .tx_start               (tx3_start),
    .tx_end                 (tx3_end),
    .tx_empty               (tx3_empty),
    .tx_error               (tx3_error),
    .tx_fclk                (tx_fclk[3]),
    .core_clk               (clk),
    .core_reset_n           (core_rst_n_sync),
    .scan_clk               (scan_clk),
    .scan_en                (scan_en),
    .scan_mode              (scan_mode),
    .scan_in                (scan_in[31:24]),
    .scan_out               (scan_out[31:24]),
    .reg_valid              (reg_valid[3]),
    .reg_write              (reg_write[3]),
    .reg_addr               (reg_addr[3]),
    .reg_wdata              (reg_wdata),
    .reg_wstrb              (reg_wstrb[3]),
    .reg_rdata              (reg_rdata[3]),
    .store_valid            (store_valid[3]),
    .store_first            (store_first[3]),
    .store_last             (store_last[3]),
    .store_data             (store_data[3]),
    .store_empty            (store_empty[3]),
    .store_error            (store_error[3]),
    .store_release_at       (store_release_at[3]),
    .store_abort            (store_abort[3]),
    .credit_return          (credit_return[3]),
    .insert_desc_valid      (insert_desc_valid[3]),
    .insert_desc_words      (insert_desc_words[3]),
    .insert_desc_empty      (insert_desc_empty[3]),
    .insert_desc_error      (insert_desc_error[3]),
    .insert_desc_release_at (insert_desc_release_at[3]),
    .insert_valid           (insert_valid[3]),
    .insert_index           (insert_index[3]),
    .insert_data            (insert_data[3]),
    .insert_coming          (insert_coming[3]),
    .insert_coming_index    (insert_coming_index[3]),
    .insert_take            (insert_take[3]),
    .partner_out_valid      (partner_out_valid[3]),
    .partner_out_ack        (partner_out_ack[3]),
    .partner_in_valid       (partner_in_valid[3]),
    .partner_in_ack         (partner_in_ack[3]),
    .event_pulse            (event_pulse[3])
  );

  // Top chains 32 to 39 are stitched in the layout and stay tied low until then
  assign scan_out[39:32] = 8'd0;

  // ACKNOWLEDGEMENTS BETWEEN REVERSE PORTS
  always_ff @(posedge clk) begin
    if (rst)
      partner_in_valid <= 4'd0;
    else
      partner_in_valid <= {partner_out_valid[2], partner_out_valid[3], partner_out_valid[0], partner_out_valid[1]};
  end

  always_ff @(posedge clk) begin
    partner_in_ack <= {partner_out_ack[2], partner_out_ack[3], partner_out_ack[0], partner_out_ack[1]};
  end

  // REPLAY BUFFER CONTROL
  logic [31:0]           time_count;
  logic [1:0]            phase;
  logic [3:0]            page_take;
  logic [3:0]            page_ready;
  logic [3:0][7:0]       page_next;
  logic [3:0]            abort_free;
  logic [3:0][7:0]       abort_page;
  logic [3:0]            release_free;
  logic [3:0][7:0]       release_page;
  logic [3:0]            store_write;
  logic [3:0][8:0]       store_row;
  logic [3:0]            store_busy;
  logic [3:0][3:0]       read_request;  // [port][bank]
  logic [3:0][3:0][8:0]  read_row;      // [port][bank]
  logic [3:0][3:0][3:0]  read_index;    // [port][bank]
  logic [3:0][3:0]       read_offer;    // [port][bank]
  logic [3:0][3:0]       read_accept;   // [port][bank]
  logic [3:0][3:0]       bank_request;  // [bank][port]
  logic [3:0][3:0]       bank_offer;    // [bank][port]
  logic [3:0][3:0]       bank_accept;   // [bank][port]
  logic [3:0][3:0]       read_grant;    // [bank][port]

  assign phase = time_count[1:0];

  for (genvar p = 0; p < 4; p++) begin : g_manager
    lire_replay_manager #(
      .PORT (p)
    ) u_manager (
      .clk                    (clk),
      .rst                    (rst),
      .phase                  (phase),
      .store_valid            (store_valid[p]),
      .store_first            (store_first[p]),
      .store_last             (store_last[p]),
      .store_empty            (store_empty[p]),
      .store_error            (store_error[p]),
      .store_release_at       (store_release_at[p]),
      .store_abort            (store_abort[p]),
      .insert_take            (insert_take[p]),
      .credit_return          (credit_return[p]),
      .insert_desc_valid      (insert_desc_valid[p]),
      .insert_desc_words      (insert_desc_words[p]),
      .insert_desc_empty      (insert_desc_empty[p]),
      .insert_desc_error      (insert_desc_error[p]),
      .insert_desc_release_at (insert_desc_release_at[p]),
      .store_write            (store_write[p]),
      .store_row              (store_row[p]),
      .page_ready             (page_ready[p]),
      .page_next              (page_next[p]),
      .page_take              (page_take[p]),
      .abort_free             (abort_free[p]),
      .abort_page             (abort_page[p]),
      .release_free           (release_free[p]),
      .release_page           (release_page[p]),
      .read_request           (read_request[p]),
      .read_row               (read_row[p]),
      .read_index             (read_index[p]),
      .read_offer             (read_offer[p]),
      .read_accept            (read_accept[p])
    );
  end

  lire_page_list u_page_list (
    .clk          (clk),
    .rst          (rst),
    .take         (page_take),
    .ready        (page_ready),
    .next_page    (page_next),
    .abort_free   (abort_free),
    .abort_page   (abort_page),
    .release_free (release_free),
    .release_page (release_page)
  );

  // READ ARBITRATION
  for (genvar b = 0; b < 4; b++) begin : g_arbiter
    for (genvar p = 0; p < 4; p++) begin : g_link
      assign bank_request[b][p] = read_request[p][b];
      assign bank_accept[b][p] = read_accept[p][b];
      assign read_offer[p][b] = bank_offer[b][p];
    end

    lire_bank_arbiter #(
      .FIRST_PORT (b)
    ) u_arbiter (
      .clk        (clk),
      .rst        (rst),
      .store_busy (store_busy[b]),
      .request    (bank_request[b]),
      .accept     (bank_accept[b]),
      .offer      (bank_offer[b]),
      .read_grant (read_grant[b])
    );
  end

  // CROSSBAR AND BANKS
  logic [3:0]            bank_write;
  logic [3:0]            bank_read;
  logic [3:0][8:0]       bank_row;
  logic [3:0][255:0]     bank_data;
  logic [3:0][1:0]       bank_port;
  logic [3:0][3:0]       bank_index;
  logic [3:0]            out_valid;
  logic [3:0][1:0]       out_port;
  logic [3:0][3:0]       out_index;
  logic [3:0][255:0]     out_data;

  lire_crossbar u_crossbar (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .store_valid  (store_valid),
    .store_data   (store_data),
    .store_write  (store_write),
    .store_row    (store_row),
    .store_busy   (store_busy),
    .read_grant   (read_grant),
    .read_row     (read_row),
    .read_index   (read_index),
    .bank_write   (bank_write),
    .bank_read    (bank_read),
    .bank_row     (bank_row),
    .bank_data    (bank_data),
    .bank_port    (bank_port),
    .bank_index   (bank_index),
    .out_valid    (out_valid),
    .out_port     (out_port),
    .out_index    (out_index),
    .out_data     (out_data),
    .insert_valid (insert_valid),
    .insert_index (insert_index),
    .insert_data  (insert_data),
    .insert_coming       (insert_coming),
    .insert_coming_index (insert_coming_index)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    lire_replay_bank u_bank (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .write      (bank_write[b]),
      .read       (bank_read[b]),
      .row        (bank_row[b]),
      .write_data (bank_data[b]),
      .read_port  (bank_port[b]),
      .read_index (bank_index[b]),
      .out_valid  (out_valid[b]),
      .out_port   (out_port[b]),
      .out_index  (out_index[b]),
      .out_data   (out_data[b])
    );
  end

  // REGISTERS
  logic        cfg_reset;
  logic        request;
  logic        request_write;
  logic [1:0]  request_target;
  logic [1:0]  request_port;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic        core_reset;
  logic        answer;
  logic [31:0] answer_data;
  logic        count_read;
  logic        count_clear;
  logic [5:0]  count_index;
  logic [31:0] count_data;

  lire_axi_slave u_axi_slave (
    .clk             (cfg_clock),
    .rst             (cfg_rst),
    .released        (cfg_rst_n_sync & core_rst_n_cfg),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .cfg_reset       (cfg_reset),
    .request         (request),
    .request_write   (request_write),
    .request_target  (request_target),
    .request_port    (request_port),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .core_reset      (core_reset),
    .answer          (answer),
    .answer_data     (answer_data)
  );

  lire_register_bridge u_register_bridge (
    .clk             (clk),
    .rst             (rst),
    .cfg_reset       (cfg_reset),
    .request         (request),
    .request_write   (request_write),
    .request_target  (request_target),
    .request_port    (request_port),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .core_reset      (core_reset),
    .answer          (answer),
    .answer_data     (answer_data),
    .time_count      (time_count),
    .count_read      (count_read),
    .count_clear     (count_clear),
    .count_index     (count_index),
    .count_data      (count_data),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_wstrb       (reg_wstrb),
    .reg_rdata       (reg_rdata)
  );

  lire_counters u_counters (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .event_in   (event_pulse),
    .read       (count_read),
    .clear      (count_clear),
    .index      (count_index),
    .read_data  (count_data),
    .time_count (time_count)
  );

  // FABRIC PASS-THROUGH
  lire_fabric_pipe u_fabric_pipe (
    .clk     (fab_clock),
    .fab_in  (fab_in),
    .fab_out (fab_out)
  );

endmodule

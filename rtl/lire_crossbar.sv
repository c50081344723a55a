// Store words to the banks and read words back to the ports.
module lire_crossbar (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // STORE WORDS FROM THE PORT PINS AND THE MANAGERS
  input  logic [3:0]            store_valid,
  input  logic [3:0][255:0]     store_data,
  input  logic [3:0]            store_write,
  input  logic [3:0][8:0]       store_row,
  output logic [3:0]            store_busy,  // per bank

  // GRANTED READS
  input  logic [3:0][3:0]       read_grant,  // [bank][port]
  input  logic [3:0][3:0][8:0]  read_row,    // [port][bank]
  input  logic [3:0][3:0][3:0]  read_index,  // [port][bank]

  // TO THE BANKS
  output logic [3:0]            bank_write,
  output logic [3:0]            bank_read,
  output logic [3:0][8:0]       bank_row,
  output logic [3:0][255:0]     bank_data,
  output logic [3:0][1:0]       bank_port,
  output logic [3:0][3:0]       bank_index,

  // FROM THE BANKS
  input  logic [3:0]            out_valid,
  input  logic [3:0][1:0]       out_port,
  input  logic [3:0][3:0]       out_index,
  input  logic [3:0][255:0]     out_data,

  // TO THE PORT PINS
  output logic [3:0]            insert_valid,
  output logic [3:0][3:0]       insert_index,
  output logic [3:0][255:0]     insert_data,
  output logic [3:0]            insert_coming,        // a read for the port was granted
  output logic [3:0][3:0]       insert_coming_index
);

  // STORE DATA REGISTERS
  logic [3:0][255:0] word;

  for (genvar p = 0; p < 4; p++) begin : g_store
    logic         store_clk;
    logic [255:0] held;

    lire_clock_gate u_gate (
      .clk         (clk),
      .enable      (store_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      held <= store_data[p];
    end

    assign word[p] = held;
  end

  // BANK SIDE
  // Bank b takes the store of port (b - t) mod 4, which keeps the four ports
  // on four different banks in every cycle. A read is granted only where that
  // port has no store, so the read and the store never meet.
  // Each bank counts its own owner down from b, in step with the top's time
  // count from the same reset, so that the 256-bit store select starts at a
  // register beside the bank rather than at one counter bit for all four.
  // The word select has a copy of the owner count for each 16-bit slice: one
  // count for all 256 bits drove its selects through a serial chain of five
  // buffers and missed setup into the bank's write data; in sign-off of run
  // top-route-9, about 500 of the 852 pins over the slew limit sat on 15
  // buffered select nets, 11 of them the owner's. Each copy counts from its
  // own output, so no synthesis pass merges the copies.
  localparam int SLICES = 16;
  localparam int SLICE_BITS = 256 / SLICES;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [1:0]      owner;
    logic [3:0][8:0] port_row;
    logic [3:0][3:0] port_index;
    logic [8:0]      granted_row;
    logic [1:0]      granted_port;
    logic [3:0]      granted_index;

    always_ff @(posedge clk) begin
      if (rst)
        owner <= 2'(b);
      else
        owner <= owner - 2'd1;
    end

    assign store_busy[b] = store_write[owner];

    for (genvar p = 0; p < 4; p++) begin : g_port
      assign port_row[p] = read_row[p][b];
      assign port_index[p] = read_index[p][b];
    end

    always_comb begin
      granted_row = '0;
      granted_port = '0;
      granted_index = '0;
      for (int p = 0; p < 4; p++) begin
        granted_row = granted_row | ({9{read_grant[b][p]}} & port_row[p]);
        granted_port = granted_port | ({2{read_grant[b][p]}} & 2'(p));
        granted_index = granted_index | ({4{read_grant[b][p]}} & port_index[p]);
      end
    end

    assign bank_write[b] = store_busy[b];
    assign bank_read[b] = |read_grant[b];
    assign bank_row[b] = store_busy[b] ? store_row[owner] : granted_row;

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      logic [1:0] slice_owner;

      always_ff @(posedge clk) begin
        if (rst)
          slice_owner <= 2'(b);
        else
          slice_owner <= slice_owner - 2'd1;
      end

      assign bank_data[b][s * SLICE_BITS +: SLICE_BITS] = word[slice_owner][s * SLICE_BITS +: SLICE_BITS];
    end

    assign bank_port[b] = granted_port;
    assign bank_index[b] = granted_index;
  end

  // GRANT NOTICE
  // A granted word reaches the port's slot a fixed four cycles after its
  // grant, so the port may count on it before it lands.
  for (genvar p = 0; p < 4; p++) begin : g_notice
    logic       granted;
    logic [3:0] granted_index;

    always_comb begin
      granted = 1'b0;
      granted_index = '0;
      for (int b = 0; b < 4; b++) begin
        granted = granted | read_grant[b][p];
        granted_index = granted_index | ({4{read_grant[b][p]}} & read_index[p][b]);
      end
    end

    always_ff @(posedge clk) begin
      if (rst)
        insert_coming[p] <= 1'b0;
      else
        insert_coming[p] <= granted;
    end

    always_ff @(posedge clk) begin
      insert_coming_index[p] <= granted_index;
    end
  end

  // PORT SIDE
  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [3:0]   select;
    logic [3:0]   index;
    logic [255:0] data;
    logic         data_clk;
    logic [3:0]   index_out;
    logic [255:0] data_out;

    always_comb begin
      index = '0;
      data = '0;
      for (int b = 0; b < 4; b++) begin
        select[b] = out_valid[b] & (out_port[b] == 2'(p));
        index = index | ({4{select[b]}} & out_index[b]);
        data = data | ({256{select[b]}} & out_data[b]);
      end
    end

    lire_clock_gate u_gate (
      .clk         (clk),
      .enable      (|select),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge clk) begin
      if (rst)
        insert_valid[p] <= 1'b0;
      else
        insert_valid[p] <= |select;
    end

    always_ff @(posedge data_clk) begin
      index_out <= index;
      data_out <= data;
    end

    assign insert_index[p] = index_out;
    assign insert_data[p] = data_out;
  end

endmodule

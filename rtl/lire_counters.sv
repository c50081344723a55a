// Event counters of the four ports and the TIME count.
module lire_counters (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [3:0][15:0] event_in,  // port pins

  // REGISTER BUS
  input  logic             read,
  input  logic             clear,
  input  logic [5:0]       index,  // port, counter
  output logic [31:0]      read_data,

  output logic [31:0]      time_count
);

  // EVENT REGISTERS
  logic [63:0] event_pulse;

  always_ff @(posedge clk) begin
    if (rst)
      event_pulse <= '0;
    else
      event_pulse <= event_in;
  end

  // COUNTERS
  // A clear and an event in one cycle leave the counter at 0.
  logic [63:0][31:0] count;

  for (genvar i = 0; i < 64; i++) begin : g_count
    logic        cleared;
    logic        count_clk;
    logic [31:0] value;

    assign cleared = rst | (clear & (index == 6'(i)));

    lire_clock_gate u_gate (
      .clk         (clk),
      .enable      (cleared | event_pulse[i]),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (cleared)
        value <= '0;
      else
        value <= value + 32'd1;
    end

    assign count[i] = value;
  end

  always_ff @(posedge clk) begin
    if (read)
      read_data <= count[index];
  end

  // TIME
  always_ff @(posedge clk) begin
    if (rst)
      time_count <= '0;
    else
      time_count <= time_count + 32'd1;
  end

endmodule

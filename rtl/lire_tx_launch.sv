// Transmit launch flops at the pins, parity generation and the forwarded clock.
module lire_tx_launch
  import lire_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [DATA_BITS-1:0] word_data,
  input  logic word_start,
  input  logic word_end,
  input  logic [4:0] word_empty,
  input  logic word_error,
  output logic [DATA_BITS-1:0] tx_data,
  output logic [LANE_COUNT-1:0] tx_parity,
  output logic tx_start,
  output logic tx_end,
  output logic [4:0] tx_empty,
  output logic tx_error,
  output logic tx_fclk
);

  localparam int LANE_BITS = DATA_BITS / LANE_COUNT;

  // LANE PARITY
  logic [LANE_COUNT-1:0] lane_parity;

  always_comb begin
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      lane_parity[lane] = ^word_data[lane*LANE_BITS +: LANE_BITS];
    end
  end

  // LAUNCH FLOPS
  always_ff @(posedge clk) begin
    tx_data <= word_data;
    tx_parity <= lane_parity;
    tx_empty <= word_empty;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_start <= 1'b0;
      tx_end <= 1'b0;
      tx_error <= 1'b0;
    end else begin
      tx_start <= word_start;
      tx_end <= word_end;
      tx_error <= word_error;
    end
  end

  // FORWARDED CLOCK
  // The constraints define tx_fclk on this inverter, so synthesis must keep it as one cell.
  always_comb begin : forward_clock_inverter
    tx_fclk = ~clk;
  end

endmodule

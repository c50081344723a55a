// AXI4-Lite register slave on cfg_clk, the cfg side of the register bridge.
module lire_axi_slave (
  input  logic        clk,
  input  logic        rst,
  input  logic        released,  // both reset synchronizers are released

  // AXI4-LITE
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // TO THE CORE SIDE
  output logic        cfg_reset,
  output logic        request,
  output logic        request_write,
  output logic [1:0]  request_target,
  output logic [1:0]  request_port,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,

  // FROM THE CORE SIDE
  input  logic        core_reset,
  input  logic        answer,
  input  logic [31:0] answer_data
);

  import lire_pkg::*;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [1:0] TARGET_TIME = 2'd0;
  localparam logic [1:0] TARGET_COUNT = 2'd1;
  localparam logic [1:0] TARGET_PORT = 2'd2;

  // CORE SIDE STATE
  // The core side runs on core_clk, twice cfg_clk with aligned edges, and its
  // flags are sampled here by plain registers.
  logic core_in_reset;
  logic core_answered;

  always_ff @(posedge clk) begin
    core_in_reset <= core_reset;
    core_answered <= answer;
  end

  always_ff @(posedge clk) begin
    cfg_reset <= rst;
  end

  // HELD CHANNELS
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [15:0] read_address;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;

  always_ff @(posedge clk) begin
    if (aw_take)
      write_address <= s_axi_awaddr;
    if (w_take) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
    if (ar_take)
      read_address <= s_axi_araddr;
  end

  // DISPATCH
  // A write goes first whenever any part of it was taken with or before the read.
  logic        busy;
  logic        dispatch_write;
  logic        dispatch_read;
  logic        dispatch;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] address;  // bits 1:0 are ignored
  /* verilator lint_on UNUSEDSIGNAL */

  assign busy = request | s_axi_bvalid | s_axi_rvalid | core_answered;
  assign dispatch_write = ~busy & aw_held & w_held;
  assign dispatch_read = ~busy & ar_held & ~aw_held & ~w_held;
  assign dispatch = dispatch_write | dispatch_read;
  assign address = dispatch_write ? write_address : read_address;

  // ADDRESS DECODE
  logic       is_id;
  logic       is_config;
  logic       is_time;
  logic       is_scratch;
  logic       is_count;
  logic       is_port;
  logic [4:0] rule;

  assign rule = address[9:5];
  assign is_id = address[15:2] == 14'h0000;
  assign is_config = address[15:2] == 14'h0001;
  assign is_time = address[15:2] == 14'h0002;
  assign is_scratch = address[15:2] == 14'h0003;
  assign is_count = address[15:8] == 8'h01;
  assign is_port = (address[15:12] == 4'h1) &
                   ((address[9:4] == 6'd0) |
                    (rule >= 5'd8 && rule < 5'(8 + RULE_COUNT) && address[4:2] <= 3'd4));

  logic        local_answer;
  logic [1:0]  local_response;
  logic [31:0] local_data;
  logic [31:0] scratch;

  assign local_answer = core_in_reset | ~(is_time | is_count | is_port);

  always_comb begin
    local_response = OKAY;
    local_data = '0;
    if (core_in_reset)
      local_response = SLVERR;
    else if (is_id)
      local_data = ID_VALUE;
    else if (is_config)
      local_data = {20'd0, 4'(PORT_COUNT), 8'(RULE_COUNT)};
    else if (is_scratch)
      local_data = scratch;
    else
      local_response = SLVERR;
  end

  // SCRATCH
  always_ff @(posedge clk) begin
    if (rst)
      scratch <= '0;
    else if (dispatch_write && is_scratch && !core_in_reset) begin
      for (int i = 0; i < 4; i++) begin
        if (write_strobe[i])
          scratch[8*i +: 8] <= write_data[8*i +: 8];
      end
    end
  end

  // REQUEST TO THE CORE SIDE
  // The request stays up until the answer comes, or until the core side is
  // seen in reset, which ends the access with SLVERR. The next access waits
  // until the core side has dropped its answer.
  logic request_done;
  logic request_failed;

  assign request_done = request & core_answered;
  assign request_failed = request & ~core_answered & core_in_reset;

  always_ff @(posedge clk) begin
    if (rst)
      request <= 1'b0;
    else if (dispatch && !local_answer)
      request <= 1'b1;
    else if (request_done || request_failed)
      request <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (dispatch && !local_answer) begin
      request_write <= dispatch_write;
      request_target <= is_time ? TARGET_TIME : is_count ? TARGET_COUNT : TARGET_PORT;
      request_port <= is_count ? address[7:6] : address[11:10];
      request_address <= is_count ? {4'd0, address[5:2]} : address[9:2];
      request_data <= write_data;
      request_strobe <= write_strobe;
    end
  end

  // RESPONSES
  logic        finished;
  logic        finished_write;
  logic [1:0]  response;
  logic [31:0] response_data;

  assign finished = (dispatch && local_answer) || request_done || request_failed;
  assign finished_write = request ? request_write : dispatch_write;

  always_comb begin
    if (request_done) begin
      response = OKAY;
      response_data = answer_data;
    end else if (request_failed) begin
      response = SLVERR;
      response_data = '0;
    end else begin
      response = local_response;
      response_data = local_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rresp <= OKAY;
    end else begin
      if (finished && finished_write)
        s_axi_bvalid <= 1'b1;
      else if (s_axi_bready)
        s_axi_bvalid <= 1'b0;
      if (finished && !finished_write)
        s_axi_rvalid <= 1'b1;
      else if (s_axi_rready)
        s_axi_rvalid <= 1'b0;
      if (finished && finished_write)
        s_axi_bresp <= response;
      if (finished && !finished_write)
        s_axi_rresp <= response;
    end
  end

  always_ff @(posedge clk) begin
    if (finished && !finished_write)
      s_axi_rdata <= response_data;
  end

  // CHANNEL READINESS
  // Ready comes from registers and never depends on a valid in the same cycle.
  // Nothing is taken while either side of the bridge is in reset or busy.
  // The registers are also gated by the synchronized resets themselves,
  // which drop ready as soon as a reset is asserted at its pin.
  logic accepting;
  logic aw_next;
  logic w_next;
  logic ar_next;
  logic write_part;
  logic aw_ready;
  logic w_ready;
  logic ar_ready;

  assign aw_next = (aw_held | aw_take) & ~dispatch_write;
  assign w_next = (w_held | w_take) & ~dispatch_write;
  assign ar_next = (ar_held | ar_take) & ~dispatch_read;
  assign write_part = aw_next | w_next;
  assign accepting = ~cfg_reset & ~core_in_reset & ~dispatch & ~busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      aw_ready <= 1'b0;
      w_ready <= 1'b0;
      ar_ready <= 1'b0;
    end else begin
      aw_held <= aw_next;
      w_held <= w_next;
      ar_held <= ar_next;
      aw_ready <= accepting & ~aw_next & (write_part | ~ar_next);
      w_ready <= accepting & ~w_next & (write_part | ~ar_next);
      ar_ready <= accepting & ~ar_next & ~write_part;
    end
  end

  assign s_axi_awready = aw_ready & released;
  assign s_axi_wready = w_ready & released;
  assign s_axi_arready = ar_ready & released;

endmodule

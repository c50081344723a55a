// Core side of the register bridge, serving TIME, the counters and the port registers.
module lire_register_bridge (
  input  logic             clk,
  input  logic             rst,

  // FROM THE CFG SIDE
  input  logic             cfg_reset,
  input  logic             request,
  input  logic             request_write,
  input  logic [1:0]       request_target,
  input  logic [1:0]       request_port,
  input  logic [7:0]       request_address,
  input  logic [31:0]      request_data,
  input  logic [3:0]       request_strobe,

  // TO THE CFG SIDE
  output logic             core_reset,
  output logic             answer,
  output logic [31:0]      answer_data,

  // TIME AND COUNTERS
  input  logic [31:0]      time_count,
  output logic             count_read,
  output logic             count_clear,
  output logic [5:0]       count_index,
  input  logic [31:0]      count_data,

  // PORT REGISTER BUS
  output logic [3:0]       reg_valid,
  output logic [3:0]       reg_write,   // one copy per port
  output logic [3:0][7:0]  reg_addr,    // one copy per port
  output logic [31:0]      reg_wdata,
  output logic [3:0][3:0]  reg_wstrb,   // one copy per port
  input  logic [3:0][31:0] reg_rdata
);

  localparam logic [1:0] TARGET_TIME = 2'd0;
  localparam logic [1:0] TARGET_COUNT = 2'd1;

  // CFG SIDE STATE
  // cfg_clk is core_clk divided by two with aligned edges. The cfg side's
  // flags are sampled here by plain registers, and its fields are read
  // directly while the request is up.
  logic cfg_in_reset;
  logic requested;
  logic clear;

  always_ff @(posedge clk) begin
    cfg_in_reset <= cfg_reset;
    requested <= request;
  end

  assign clear = rst | cfg_in_reset;

  always_ff @(posedge clk) begin
    core_reset <= rst;
  end

  // ACCESS SEQUENCE
  // A request is served only when it rises while this side is out of reset.
  // One raised before a reset, which the cfg side has already failed, is
  // never carried out afterwards.
  logic             armed;
  logic             start;
  logic [2:0]       waiting;  // one bit per cycle still to wait
  logic             port_pending;
  logic [3:0][31:0] port_read;
  logic [31:0]      port_data;

  assign start = armed & requested & ~answer;

  always_ff @(posedge clk) begin
    if (clear) begin
      armed <= 1'b0;
      answer <= 1'b0;
      waiting <= 3'd0;
      port_pending <= 1'b0;
    end else begin
      if (!requested)
        armed <= 1'b1;
      else if (start)
        armed <= 1'b0;

      if (start) begin
        case (request_target)
          TARGET_TIME:  waiting <= 3'b000;
          TARGET_COUNT: waiting <= 3'b010;
          default:      waiting <= 3'b100;
        endcase
        port_pending <= (request_target != TARGET_TIME) & (request_target != TARGET_COUNT);
      end else begin
        waiting <= {1'b0, waiting[2:1]};
      end

      if (start && request_target == TARGET_TIME)
        answer <= 1'b1;
      else if (waiting == 3'b001)
        answer <= 1'b1;
      else if (!requested)
        answer <= 1'b0;
    end
  end

  // Reads of the port registers return one cycle after reg_valid, and the
  // top registers reg_rdata once more on its own side.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++)
      port_read[p] <= reg_rdata[p];
  end

  always_comb begin
    port_data = '0;
    for (int p = 0; p < 4; p++) begin
      if (request_port == 2'(p))
        port_data = port_read[p];
    end
  end

  always_ff @(posedge clk) begin
    if (start && request_target == TARGET_TIME)
      answer_data <= request_write ? '0 : time_count;
    else if (waiting == 3'b001)
      answer_data <= request_write ? '0 : (port_pending ? port_data : count_data);
  end

  // REQUESTS TO THE UNITS
  always_ff @(posedge clk) begin
    if (clear) begin
      reg_valid <= '0;
      count_read <= 1'b0;
      count_clear <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++)
        reg_valid[p] <= start & (request_target != TARGET_TIME) & (request_target != TARGET_COUNT) &
                        (request_port == 2'(p));
      count_read <= start & (request_target == TARGET_COUNT) & ~request_write;
      count_clear <= start & (request_target == TARGET_COUNT) & request_write;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      reg_wdata <= request_data;
      count_index <= {request_port, request_address[3:0]};
    end
  end

  // Each port gets its own copy of the write flag, the address and the
  // strobes, loaded only for an access to that port, in the cycle that
  // raises its reg_valid, so that each copy can sit by its partition's north
  // edge: a single register for all four ran 320 ps of wire and buffers to
  // the farthest partition's read decode, in flat timing of top-route-9 with
  // port-route-8. A partition reads these pins only with its reg_valid (the
  // write pipeline takes them with reg_valid and reg_write, the read data
  // register with reg_valid and not reg_write), so between its accesses a
  // copy may hold an older access. Copies loaded on every access were merged
  // by synthesis into one register, so each copy loads for its own port only.
  for (genvar p = 0; p < 4; p++) begin : g_port
    logic       load;
    logic       write_copy;
    logic [7:0] addr_copy;
    logic [3:0] strobe_copy;

    assign load = start & (request_target != TARGET_TIME) & (request_target != TARGET_COUNT) &
                  (request_port == 2'(p));

    always_ff @(posedge clk) begin
      if (load) begin
        write_copy <= request_write;
        addr_copy <= request_address;
        strobe_copy <= request_strobe;
      end
    end

    assign reg_write[p] = write_copy;
    assign reg_addr[p] = addr_copy;
    assign reg_wstrb[p] = strobe_copy;
  end

endmodule

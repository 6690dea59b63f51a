// Core side of the control hub. It takes a request from the hclk domain once
// the synchronized request is seen, serves CTRL, STATUS and REFUSED itself or
// sends one command down the configuration bus and waits for its response,
// and then holds the acknowledge until the request falls. While the fabric is
// in reset it drops the acknowledge, and a command still in flight finishes
// without one. Through a core reset it keeps a flag that tells the slave
// whether the access in progress had been done.
module core_registers #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst,

  // from the hclk domain
  input  logic             fabric_running,
  input  logic             request,
  input  logic             request_local,
  input  logic             request_write,
  input  logic [1:0]       request_op,
  input  logic [3:0]       request_lane,
  input  logic [7:0]       request_index,
  input  logic [31:0]      request_wdata,
  input  logic [30:0]      request_pair_high,

  // to the hclk domain
  output logic             acknowledge,
  output logic [31:0]      response_data,
  output logic             response_error,
  output logic             done,

  // lanes
  output logic [LANES-1:0] enable,
  input  logic [LANES-1:0] busy,
  input  logic [LANES-1:0] set_ready,

  // configuration bus
  output logic             cfg_valid,
  output logic [1:0]       cfg_op,
  output logic [3:0]       cfg_lane,
  output logic [7:0]       cfg_index,
  output logic [62:0]      cfg_data,
  input  logic             rsp_valid,
  input  logic             rsp_error,
  input  logic [31:0]      rsp_data,
  input  logic             table_written
);

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    WAIT,
    ACKNOWLEDGE
  } state_t;

  state_t            state;
  logic              committed;
  logic              finished;
  logic              abandoned;
  logic              command_local;
  logic              command_write;
  logic [LANES-1:0]  command_enable;
  logic [2*LANES-1:0] status;
  logic [31:0]       refused;
  logic [31:0]       local_data;

  // request capture
  always_ff @(posedge clk) begin
    if (state == IDLE && request && fabric_running) begin
      command_local <= request_local;
      command_write <= request_write;
      command_enable <= request_wdata[LANES-1:0];
      cfg_op <= request_op;
      cfg_lane <= request_lane;
      cfg_index <= request_index;
      cfg_data <= {request_pair_high, request_wdata};
    end
  end

  // handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (request && fabric_running)
            state <= EXECUTE;
        end

        EXECUTE: begin
          if (!command_local) begin
            state <= WAIT;
            cfg_valid <= 1'b1;
          end else if (fabric_running) begin
            state <= ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end else begin
            state <= IDLE;
          end
        end

        WAIT: begin
          if (rsp_valid && (abandoned || !fabric_running)) begin
            state <= IDLE;
          end else if (rsp_valid) begin
            state <= ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end

        ACKNOWLEDGE: begin
          if (!request || !fabric_running) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
          acknowledge <= 1'b0;
        end
      endcase
    end
  end

  // access done, read by the slave once it sees the core reset
  // The flag holds from the second edge of a core reset until the release,
  // while the state is IDLE, so the slave reads it as a still word. It falls
  // with the acknowledge, so it never outlives its access, and it takes a
  // table write that the lane makes at the edge where the core enters reset.
  // Register accesses and reads count only outside reset, since that edge
  // clears CTRL and the acknowledge.
  assign committed = (state == WAIT && table_written) ||
                     (!rst && state == EXECUTE && command_local) ||
                     (!rst && state == WAIT && rsp_valid && !command_write);
  assign finished = (state == IDLE) || (state == ACKNOWLEDGE && !request) || abandoned || !fabric_running;

  always_ff @(posedge clk) begin
    if (!rst || state != IDLE) begin
      if (finished)
        done <= 1'b0;
      else if (committed)
        done <= 1'b1;
    end
  end

  // A fabric reset during a command makes its response go unacknowledged.
  always_ff @(posedge clk) begin
    if (rst)
      abandoned <= 1'b0;
    else if (state == IDLE)
      abandoned <= 1'b0;
    else if (!fabric_running)
      abandoned <= 1'b1;
  end

  // local registers
  always_ff @(posedge clk) begin
    if (rst)
      enable <= '0;
    else if (state == EXECUTE && command_local && command_write && cfg_index[1])
      enable <= command_enable;
  end

  always_ff @(posedge clk) begin
    if (rst)
      status <= '0;
    else
      status <= {set_ready, busy};
  end

  always_ff @(posedge clk) begin
    if (rst)
      refused <= '0;
    else if (state == WAIT && rsp_valid && rsp_error)
      refused <= refused + 32'd1;
  end

  always_comb begin
    local_data = '0;
    if (cfg_index[0])
      local_data = 32'(status[LANES-1:0]) | (32'(status[2*LANES-1:LANES]) << 8);
    if (cfg_index[1])
      local_data = 32'(enable);
    if (cfg_index[2])
      local_data = refused;
  end

  // response, still while acknowledge is high
  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      response_data <= local_data;
      response_error <= 1'b0;
    end else if (state == WAIT && rsp_valid) begin
      response_data <= rsp_data;
      response_error <= rsp_error;
    end
  end

endmodule

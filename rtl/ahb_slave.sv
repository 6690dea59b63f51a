// AHB-Lite slave of the control hub, in the hclk domain. It answers ID,
// PAIR_HIGH and CORE_DOWN itself with no wait state, rejects bad sizes,
// addresses and directions with a two-cycle ERROR, and passes every other
// access to the core as a four-phase request whose fields stay still while
// request is high. A core access is refused, and counted, while the core is
// seen in reset. One that is waiting when the core reset is seen ends with
// OKAY if the core had done it, and otherwise with ERROR, counted.
module ahb_slave #(
  parameter int LANES = 8
) (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite
  input  logic        hsel,
  input  logic [15:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // core reset as seen in hclk, and whether the core had done the waiting
  // access, which is still once the reset is seen
  input  logic        core_reset,
  input  logic        core_done,

  // request to the core
  output logic        request,
  output logic        request_local,
  output logic        request_write,
  output logic [1:0]  request_op,
  output logic [3:0]  request_lane,
  output logic [7:0]  request_index,
  output logic [31:0] request_wdata,
  output logic [30:0] request_pair_high,

  // acknowledge from the core
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  localparam logic [7:0]  Revision = 8'h02;
  localparam logic [31:0] Identity = {16'h4243, Revision, 8'(LANES)};

  typedef enum logic [1:0] {
    READY,
    ERROR,
    PENDING,
    WAITING
  } state_t;

  state_t       state;
  logic         core_reset_held;
  logic         core_reset_late;
  logic         core_down;
  logic         accept;
  logic         size_ok;
  logic         at_id;
  logic         at_status;
  logic         at_ctrl;
  logic         at_pair_high;
  logic         at_refused;
  logic         at_core_down;
  logic         at_counter;
  logic         at_table;
  logic [4:0]   table_slot;
  logic         readable;
  logic         writable;
  logic         served;
  logic         core_access;
  logic         refused_down;
  logic         pair_write;
  logic [30:0]  pair_high;
  logic         down_step;
  logic [31:0]  down_count;
  logic [31:0]  fabric_data;

  // Keep the core seen as down two hclk cycles beyond the synchronizer, so
  // that an access starting up to 2 core_clk plus 2 hclk cycles after the core
  // reset is released still gets ERROR. This relies on hclk being the slower
  // clock. Assertion is taken from the synchronizer alone to end a waiting
  // access quickly. Like the synchronizer, these flops have no reset, so
  // the view of the core runs on through a fabric reset.
  always_ff @(posedge hclk) begin
    core_reset_held <= core_reset;
    core_reset_late <= core_reset_held;
  end

  assign core_down = core_reset || core_reset_held || core_reset_late;

  // address decode
  assign accept = (state == READY) && hsel && hready && htrans[1];
  assign size_ok = (hsize == 3'd2) && (haddr[1:0] == 2'd0);
  assign at_id = haddr[15:2] == 14'h0000;
  assign at_status = haddr[15:2] == 14'h0001;
  assign at_ctrl = haddr[15:2] == 14'h0002;
  assign at_pair_high = haddr[15:2] == 14'h0003;
  assign at_refused = haddr[15:2] == 14'h0004;
  assign at_core_down = haddr[15:2] == 14'h0005;
  assign at_counter = (haddr[15:8] == 8'h01) && (32'(haddr[7:4]) < LANES);
  assign table_slot = haddr[15:11] - 5'd8;
  assign at_table = (haddr[15] || haddr[14]) && (32'(table_slot) < LANES);

  assign readable = at_id || at_status || at_ctrl || at_pair_high || at_refused || at_core_down || at_counter;
  assign writable = at_ctrl || at_pair_high || at_table;
  assign served = size_ok && (hwrite ? writable : readable);
  assign core_access = at_status || at_ctrl || at_refused || at_counter || at_table;
  assign refused_down = served && core_access && core_down;

  // bus state
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= READY;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      request <= 1'b0;
    end else begin
      case (state)
        READY: begin
          if (accept && (!served || refused_down)) begin
            state <= ERROR;
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end else if (accept && core_access) begin
            state <= PENDING;
            hreadyout <= 1'b0;
            hresp <= 1'b0;
          end else begin
            hreadyout <= 1'b1;
            hresp <= 1'b0;
          end
        end

        ERROR: begin
          state <= READY;
          hreadyout <= 1'b1;
        end

        // wait for the last acknowledge to fall before a new request
        PENDING: begin
          if (core_down) begin
            state <= ERROR;
            hresp <= 1'b1;
          end else if (!acknowledge) begin
            state <= WAITING;
            request <= 1'b1;
          end
        end

        WAITING: begin
          if (core_down) begin
            request <= 1'b0;
            if (core_done) begin
              state <= READY;
              hreadyout <= 1'b1;
            end else begin
              state <= ERROR;
              hresp <= 1'b1;
            end
          end else if (acknowledge) begin
            request <= 1'b0;
            if (response_error) begin
              state <= ERROR;
              hresp <= 1'b1;
            end else begin
              state <= READY;
              hreadyout <= 1'b1;
            end
          end
        end

        default: begin
          state <= READY;
          hreadyout <= 1'b1;
          hresp <= 1'b0;
          request <= 1'b0;
        end
      endcase
    end
  end

  // fabric registers
  always_ff @(posedge hclk) begin
    if (!hresetn)
      pair_write <= 1'b0;
    else
      pair_write <= accept && served && hwrite && at_pair_high;
  end

  always_ff @(posedge hclk) begin
    if (!hresetn)
      pair_high <= '0;
    else if (pair_write)
      pair_high <= hwdata[30:0];
  end

  // The count steps one cycle late to keep the address decode off the
  // adder. The refused access is still in its ERROR response by then.
  always_ff @(posedge hclk) begin
    if (!hresetn)
      down_step <= 1'b0;
    else
      down_step <= (accept && refused_down) || ((state == PENDING || (state == WAITING && !core_done)) && core_down);
  end

  always_ff @(posedge hclk) begin
    if (!hresetn)
      down_count <= '0;
    else if (down_step)
      down_count <= down_count + 32'd1;
  end

  // A read of PAIR_HIGH right behind its write sees the write data.
  always_comb begin
    fabric_data = '0;
    if (at_id)
      fabric_data = Identity;
    if (at_pair_high)
      fabric_data = {1'b0, pair_write ? hwdata[30:0] : pair_high};
    if (at_core_down)
      fabric_data = down_count;
  end

  // read data
  always_ff @(posedge hclk) begin
    if (!hresetn)
      hrdata <= '0;
    else if (accept && served && !hwrite && !core_access)
      hrdata <= fabric_data;
    else if (state == WAITING && (core_down ? core_done : acknowledge))
      hrdata <= response_data;
  end

  // request fields, still while request is high
  always_ff @(posedge hclk) begin
    if (accept && core_access) begin
      request_local <= !(at_counter || at_table);
      request_write <= hwrite;
      request_op <= at_table ? {haddr[10], !haddr[10]} : 2'd0;
      request_lane <= at_table ? table_slot[3:0] : haddr[7:4];
      request_index <= at_counter ? {6'd0, haddr[3:2]} : haddr[9:2];
    end
  end

  always_ff @(posedge hclk) begin
    if (state == PENDING) begin
      request_wdata <= hwdata;
      request_pair_high <= pair_high;
    end
  end

endmodule

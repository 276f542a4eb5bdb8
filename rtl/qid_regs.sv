// =============================================================================
// qid_regs.sv : APB registers, counters and clock-domain handshake
// =============================================================================

module qid_regs
  import qid_pkg::*;
(
  // APB side
  input  logic              pclk,
  input  logic              prst,
  input  logic              core_rst_n,

  // Core side
  input  logic              clk,
  input  logic              rst,
  input  logic              apb_rst_n,

  // APB3 slave
  input  logic              psel,
  input  logic              penable,
  input  logic              pwrite,
  input  logic [11:0]       paddr,
  input  logic [31:0]       pwdata,
  output logic [31:0]       prdata,
  output logic              pready,
  output logic              pslverr,

  // Core registers
  output logic [15:0]       age_timeout,
  input  logic [6:0]        live_entries,
  input  logic [4:0]        contexts_used,
  input  logic [EVENTS-1:0] events
);

  // ---------------------------------------------------------------------------
  // APB side
  // ---------------------------------------------------------------------------

  localparam logic [1:0] APB_IDLE    = 2'd0;
  localparam logic [1:0] APB_REQUEST = 2'd1;
  localparam logic [1:0] APB_RELEASE = 2'd2;

  logic [1:0]  apb_state;
  logic        request;
  logic        acknowledge_at_pclk;
  logic [11:0] request_address;
  logic [15:0] request_data;
  logic        request_write;
  logic [31:0] scratch;
  logic [31:0] core_read_data;
  logic        core_acknowledge;

  logic        open_access;
  logic        address_local;
  logic        address_core;
  logic        core_rst_n_at_pclk;
  logic        core_down;
  logic [31:0] local_read_data;

  always_comb begin
    address_local   = 1'b0;
    local_read_data = 32'b0;
    case (paddr)
      REG_ID: begin
        address_local   = 1'b1;
        local_read_data = ID_VALUE;
      end
      REG_SCRATCH: begin
        address_local   = 1'b1;
        local_read_data = scratch;
      end
      default: begin
        address_local   = 1'b0;
        local_read_data = 32'b0;
      end
    endcase
  end

  assign address_core = (paddr == REG_AGE_TIMEOUT)
                      | (paddr == REG_STATUS)
                      | ((paddr[11:6] == REG_COUNTER_BASE[11:6]) & (paddr[1:0] == 2'b00));

  // rst_n asserts without relation to pclk, and several flops below take it
  // as data. Both of its edges therefore cross by one plain synchronizer, so
  // that every flop sees the assertion at the same edge. Release keeps the
  // two-edge latency of a reset synchronizer.
  qid_sync u_core_reset_at_pclk (
    .clk (pclk),
    .rst (1'b0),
    .d   (core_rst_n),
    .q   (core_rst_n_at_pclk)
  );

  assign core_down = ~core_rst_n_at_pclk;

  // Core clear resets this side of the handshake too
  qid_sync u_acknowledge_sync (
    .clk (pclk),
    .rst (prst | core_down),
    .d   (core_acknowledge),
    .q   (acknowledge_at_pclk)
  );

  // Local and refused accesses answer in the next cycle, core accesses after
  // the handshake returns. An access whose setup phase fell in the release
  // state is taken up in its access phase.
  assign open_access = psel & ~(penable & pready);

  always_ff @(posedge pclk) begin
    if (prst) begin
      scratch <= 32'b0;
    end else if ((apb_state == APB_IDLE) & open_access & pwrite & (paddr == REG_SCRATCH)) begin
      scratch <= pwdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_state <= APB_IDLE;
      request   <= 1'b0;
      pready    <= 1'b0;
      pslverr   <= 1'b0;
      prdata    <= 32'b0;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= 32'b0;
      case (apb_state)
        APB_IDLE: begin
          if (open_access) begin
            if (address_local) begin
              pready <= 1'b1;
              prdata <= pwrite ? 32'b0 : local_read_data;
            end else if (~address_core | core_down) begin
              pready  <= 1'b1;
              pslverr <= 1'b1;
            end else if (~acknowledge_at_pclk) begin
              request   <= 1'b1;
              apb_state <= APB_REQUEST;
            end
          end
        end
        APB_REQUEST: begin
          if (core_down) begin
            request   <= 1'b0;
            pready    <= 1'b1;
            pslverr   <= 1'b1;
            apb_state <= APB_IDLE;
          end else if (acknowledge_at_pclk) begin
            request   <= 1'b0;
            pready    <= 1'b1;
            prdata    <= request_write ? 32'b0 : core_read_data;
            apb_state <= APB_RELEASE;
          end
        end
        APB_RELEASE: begin
          if (core_down | ~acknowledge_at_pclk) begin
            apb_state <= APB_IDLE;
          end
        end
        default: begin
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  // Held stable while the request is open
  always_ff @(posedge pclk) begin
    if (psel & ~request) begin
      request_address <= paddr;
      request_data    <= pwdata[15:0];
      request_write   <= pwrite;
    end
  end

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  logic        apb_rst_n_at_clk;
  logic        core_clear;
  logic        request_at_clk;
  logic [31:0] counters [EVENTS];
  logic [31:0] read_value;
  logic [3:0]  counter_index;

  // presetn crosses into clk the same way, for the same reason
  qid_sync u_apb_reset_at_clk (
    .clk (clk),
    .rst (1'b0),
    .d   (apb_rst_n),
    .q   (apb_rst_n_at_clk)
  );

  assign core_clear = rst | ~apb_rst_n_at_clk;

  qid_sync u_request_sync (
    .clk (clk),
    .rst (core_clear),
    .d   (request),
    .q   (request_at_clk)
  );

  assign counter_index = request_address[5:2];

  always_comb begin
    case (request_address)
      REG_AGE_TIMEOUT: read_value = {16'b0, age_timeout};
      REG_STATUS:      read_value = {19'b0, contexts_used, 1'b0, live_entries};
      default:         read_value = counters[counter_index];
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_clear) begin
      core_acknowledge <= 1'b0;
    end else if (request_at_clk & ~core_acknowledge) begin
      core_acknowledge <= 1'b1;
    end else if (~request_at_clk & core_acknowledge) begin
      core_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_at_clk & ~core_acknowledge) begin
      core_read_data <= read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      age_timeout <= AGE_TIMEOUT_RESET;
    end else if (request_at_clk & ~core_acknowledge & request_write & (request_address == REG_AGE_TIMEOUT)) begin
      age_timeout <= request_data[15:0];
    end
  end

  for (genvar index = 0; index < EVENTS; index++) begin : g_counter
    always_ff @(posedge clk) begin
      if (rst) begin
        counters[index] <= 32'b0;
      end else if (events[index]) begin
        counters[index] <= counters[index] + 32'd1;
      end
    end
  end

endmodule

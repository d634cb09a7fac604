module apb_regs (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        bus_req,
  output logic        bus_write,
  output logic [11:0] bus_addr,
  output logic [31:0] bus_wdata,
  output logic        bus_strobe_ok,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata,
  input  logic        bus_error
);

  // pclk side: four-phase request and acknowledge with the core side
  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_DONE
  } apb_state_t;

  apb_state_t  apb_state;
  logic        request;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic        request_strobe_ok;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic [31:0] response_rdata;
  logic        response_error;

  lsi_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_state   <= APB_IDLE;
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
      case (apb_state)
        APB_IDLE: begin
          // the previous handshake must have returned to zero
          if (apb_psel && !acknowledge_seen) begin
            request   <= 1'b1;
            apb_state <= APB_WAIT;
          end
        end
        APB_WAIT: begin
          if (acknowledge_seen && apb_penable) begin
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= response_error;
            apb_prdata  <= response_rdata;
            apb_state   <= APB_DONE;
          end
        end
        default: begin
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  // held stable while the request is high
  always_ff @(posedge pclk) begin
    if (apb_state == APB_IDLE) begin
      request_write     <= apb_pwrite;
      request_addr      <= apb_paddr;
      request_wdata     <= apb_pwdata;
      request_strobe_ok <= (apb_pstrb == 4'hF) || !apb_pwrite;
    end
  end

  // core side
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACKED
  } core_state_t;

  core_state_t core_state;
  logic        request_seen;

  // The request synchronizer has no core reset, and the pclk side's reset
  // clears it through the request. A core reset then leaves an acknowledged
  // access and its response in place until the pclk side has taken them, and
  // returns an access not yet acknowledged to idle, from where it is issued
  // again once the reset ends.
  lsi_sync #(.WIDTH(1)) u_request_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bus_req <= 1'b0;
      if (!request_seen || core_state != CORE_ACKED) begin
        core_state     <= CORE_IDLE;
        acknowledge    <= 1'b0;
        response_rdata <= '0;
        response_error <= 1'b0;
      end
    end else begin
      bus_req <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_seen) begin
            bus_req    <= 1'b1;
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (bus_ack) begin
            response_rdata <= bus_rdata;
            response_error <= bus_error;
            acknowledge    <= 1'b1;
            core_state     <= CORE_ACKED;
          end
        end
        default: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            core_state  <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_state == CORE_IDLE) begin
      bus_write     <= request_write;
      bus_addr      <= request_addr;
      bus_wdata     <= request_wdata;
      bus_strobe_ok <= request_strobe_ok;
    end
  end

endmodule

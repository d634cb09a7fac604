module cfg_bus (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bus_req,
  input  logic         bus_write,
  input  logic [11:0]  bus_addr,
  input  logic [31:0]  bus_wdata,
  input  logic         bus_strobe_ok,
  output logic         bus_ack,
  output logic [31:0]  bus_rdata,
  output logic         bus_error,
  output logic [7:0]   lane_cfg_req,
  output logic [7:0]   bank_cfg_req,
  output logic         unit_cfg_write,
  output logic [5:0]   unit_cfg_addr,
  output logic [31:0]  unit_cfg_wdata,
  input  logic [7:0]   lane_cfg_ack,
  input  logic [255:0] lane_cfg_rdata,
  input  logic [7:0]   bank_cfg_ack,
  input  logic [255:0] bank_cfg_rdata,
  output logic [1:0]   link_cfg_req,
  output logic         link_cfg_write,
  output logic [6:0]   link_cfg_addr,
  output logic [31:0]  link_cfg_wdata,
  input  logic [1:0]   link_cfg_ack,
  input  logic [63:0]  link_cfg_rdata,
  output logic [15:0]  evt_mask,
  output logic [7:0]   lane_frl
);

  localparam logic [31:0] BLOCK_ID = 32'h4C53_0001;

  // address decode
  logic       global_hit;
  logic       link_hit;
  logic       lane_hit;
  logic       bank_hit;
  logic       mapped;
  logic [2:0] unit_index;
  logic [7:0] unit_select;

  assign unit_index = bus_addr[9:7];

  always_comb begin
    global_hit = 1'b0;
    link_hit   = 1'b0;
    lane_hit   = 1'b0;
    bank_hit   = 1'b0;
    if (bus_addr[1:0] == 2'b00) begin
      if (bus_addr[11:8] == 4'h0) begin
        global_hit = (bus_addr[7:0] == 8'h00) || (bus_addr[7:0] == 8'h08) || (bus_addr[7:0] == 8'h0C);
      end else if (bus_addr[11:8] == 4'h1) begin
        link_hit = (bus_addr[6:0] <= 7'h10) || (bus_addr[6:5] == 2'b01);
      end else if (bus_addr[11:10] == 2'b01) begin
        lane_hit = !bus_addr[6] && (bus_addr[5:0] <= 6'h1C);
        bank_hit = bus_addr[6] && (bus_addr[5:3] == 3'b000);
      end
    end
  end

  assign mapped = global_hit || link_hit || lane_hit || bank_hit;

  always_comb begin
    unit_select = '0;
    unit_select[unit_index] = 1'b1;
  end

  // global registers
  logic [31:0] scratch;
  logic [31:0] global_rdata;
  logic        access;
  logic        global_write;

  assign access       = bus_req && mapped && (bus_strobe_ok || !bus_write);
  assign global_write = access && global_hit && bus_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_mask <= '0;
      scratch  <= '0;
      lane_frl <= '0;
    end else begin
      if (global_write && (bus_addr[7:0] == 8'h08)) begin
        evt_mask <= bus_wdata[15:0];
      end
      if (global_write && (bus_addr[7:0] == 8'h0C)) begin
        scratch <= bus_wdata;
      end
      // lane mode copy for the banks' fill and the sequencers
      if (access && lane_hit && bus_write && (bus_addr[5:0] == 6'h00)) begin
        lane_frl[unit_index] <= bus_wdata[1];
      end
    end
  end

  always_comb begin
    case (bus_addr[7:0])
      8'h00:   global_rdata = BLOCK_ID;
      8'h08:   global_rdata = {16'd0, evt_mask};
      8'h0C:   global_rdata = scratch;
      default: global_rdata = '0;
    endcase
  end

  // one request outstanding
  logic        busy;
  logic [7:0]  lane_req_stage [2];
  logic [7:0]  bank_req_stage [2];
  logic        write_stage [2];
  logic [5:0]  addr_stage [2];
  logic [31:0] wdata_stage [2];
  logic        response_ack;
  logic [31:0] response_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy              <= 1'b0;
      bus_ack           <= 1'b0;
      bus_rdata         <= '0;
      bus_error         <= 1'b0;
      lane_req_stage[0] <= '0;
      lane_req_stage[1] <= '0;
      bank_req_stage[0] <= '0;
      bank_req_stage[1] <= '0;
      link_cfg_req      <= '0;
    end else begin
      bus_ack           <= 1'b0;
      bus_rdata         <= '0;
      bus_error         <= 1'b0;
      lane_req_stage[0] <= '0;
      bank_req_stage[0] <= '0;
      link_cfg_req      <= '0;
      lane_req_stage[1] <= lane_req_stage[0];
      bank_req_stage[1] <= bank_req_stage[0];
      if (bus_req && !access) begin
        bus_ack   <= 1'b1;
        bus_error <= 1'b1;
      end else if (access && global_hit) begin
        bus_ack   <= 1'b1;
        bus_rdata <= bus_write ? '0 : global_rdata;
      end else if (access) begin
        busy <= 1'b1;
        if (lane_hit) begin
          lane_req_stage[0] <= unit_select;
        end
        if (bank_hit) begin
          bank_req_stage[0] <= unit_select;
        end
        if (link_hit) begin
          link_cfg_req[bus_addr[7]] <= 1'b1;
        end
      end else if (busy && response_ack) begin
        busy      <= 1'b0;
        bus_ack   <= 1'b1;
        bus_rdata <= response_rdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bus_req) begin
      write_stage[0]  <= bus_write;
      addr_stage[0]   <= bus_addr[5:0];
      wdata_stage[0]  <= bus_wdata;
      link_cfg_write  <= bus_write;
      link_cfg_addr   <= bus_addr[6:0];
      link_cfg_wdata  <= bus_wdata;
    end
    write_stage[1] <= write_stage[0];
    addr_stage[1]  <= addr_stage[0];
    wdata_stage[1] <= wdata_stage[0];
  end

  assign lane_cfg_req   = lane_req_stage[1];
  assign bank_cfg_req   = bank_req_stage[1];
  assign unit_cfg_write = write_stage[1];
  assign unit_cfg_addr  = addr_stage[1];
  assign unit_cfg_wdata = wdata_stage[1];

  // responses: a register beside each lane, then one merge register
  logic [7:0]  lane_ack_reg;
  logic [31:0] lane_rdata_reg [8];
  logic        merged_ack;
  logic [31:0] merged_rdata;
  logic        gathered_ack;
  logic [31:0] gathered_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_ack_reg <= '0;
    end else begin
      lane_ack_reg <= lane_cfg_ack;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      lane_rdata_reg[i] <= lane_cfg_ack[i] ? lane_cfg_rdata[32*i +: 32] : '0;
    end
  end

  always_comb begin
    gathered_ack   = (|lane_ack_reg) || (|bank_cfg_ack) || (|link_cfg_ack);
    gathered_rdata = link_cfg_rdata[31:0] | link_cfg_rdata[63:32];
    for (int i = 0; i < 8; i++) begin
      gathered_rdata = gathered_rdata | lane_rdata_reg[i] | bank_cfg_rdata[32*i +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merged_ack   <= 1'b0;
      merged_rdata <= '0;
    end else begin
      merged_ack   <= gathered_ack;
      merged_rdata <= gathered_rdata;
    end
  end

  assign response_ack   = merged_ack;
  assign response_rdata = merged_rdata;

endmodule

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 0.8889;
  localparam real LANE_PERIOD = 1.6667;
  localparam real APB_PERIOD = 10.0;
  localparam int RESET_CYCLES = 64;
  localparam int CHECK_FROM = 32;
  localparam int RUN_CYCLES = 400;
  localparam logic [19:0] IDLE_WORD = 20'hAAAAA;

  logic        core_clk;
  logic        pclk;
  logic [7:0]  rx_fclk;
  logic [7:0]  tx_clk;
  logic        core_rst_n;
  logic        presetn;
  logic        rx_rst_n;
  logic        tx_rst_n;
  wire  [19:0] tx_data [8];
  wire  [7:0]  tx_fclk;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         axis_tready;
  wire  [15:0] evt_strobe;
  wire  [37:0] scan_out;

  hirson_lsi dut (
    .rx_fclk_0   (rx_fclk[0]),
    .rx_rst_n_0  (rx_rst_n),
    .rx_data_0   (IDLE_WORD),
    .tx_clk_0    (tx_clk[0]),
    .tx_rst_n_0  (tx_rst_n),
    .tx_data_0   (tx_data[0]),
    .tx_fclk_0   (tx_fclk[0]),
    .rx_fclk_1   (rx_fclk[1]),
    .rx_rst_n_1  (rx_rst_n),
    .rx_data_1   (IDLE_WORD),
    .tx_clk_1    (tx_clk[1]),
    .tx_rst_n_1  (tx_rst_n),
    .tx_data_1   (tx_data[1]),
    .tx_fclk_1   (tx_fclk[1]),
    .rx_fclk_2   (rx_fclk[2]),
    .rx_rst_n_2  (rx_rst_n),
    .rx_data_2   (IDLE_WORD),
    .tx_clk_2    (tx_clk[2]),
    .tx_rst_n_2  (tx_rst_n),
    .tx_data_2   (tx_data[2]),
    .tx_fclk_2   (tx_fclk[2]),
    .rx_fclk_3   (rx_fclk[3]),
    .rx_rst_n_3  (rx_rst_n),
    .rx_data_3   (IDLE_WORD),
    .tx_clk_3    (tx_clk[3]),
    .tx_rst_n_3  (tx_rst_n),
    .tx_data_3   (tx_data[3]),
    .tx_fclk_3   (tx_fclk[3]),
    .rx_fclk_4   (rx_fclk[4]),
    .rx_rst_n_4  (rx_rst_n),
    .rx_data_4   (IDLE_WORD),
    .tx_clk_4    (tx_clk[4]),
    .tx_rst_n_4  (tx_rst_n),
    .tx_data_4   (tx_data[4]),
    .tx_fclk_4   (tx_fclk[4]),
    .rx_fclk_5   (rx_fclk[5]),
    .rx_rst_n_5  (rx_rst_n),
    .rx_data_5   (IDLE_WORD),
    .tx_clk_5    (tx_clk[5]),
    .tx_rst_n_5  (tx_rst_n),
    .tx_data_5   (tx_data[5]),
    .tx_fclk_5   (tx_fclk[5]),
    .rx_fclk_6   (rx_fclk[6]),
    .rx_rst_n_6  (rx_rst_n),
    .rx_data_6   (IDLE_WORD),
    .tx_clk_6    (tx_clk[6]),
    .tx_rst_n_6  (tx_rst_n),
    .tx_data_6   (tx_data[6]),
    .tx_fclk_6   (tx_fclk[6]),
    .rx_fclk_7   (rx_fclk[7]),
    .rx_rst_n_7  (rx_rst_n),
    .rx_data_7   (IDLE_WORD),
    .tx_clk_7    (tx_clk[7]),
    .tx_rst_n_7  (tx_rst_n),
    .tx_data_7   (tx_data[7]),
    .tx_fclk_7   (tx_fclk[7]),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'h000),
    .apb_pprot   (3'b000),
    .apb_pwdata  (32'h0),
    .apb_pstrb   (4'h0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .axis_tvalid (1'b0),
    .axis_tready (axis_tready),
    .axis_tdata  (144'h0),
    .axis_tuser  (16'h0),
    .evt_strobe  (evt_strobe),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (38'h0),
    .scan_out    (scan_out)
  );

  // every clock runs from the start, the lane clocks at spread phases
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end
  initial begin
    pclk = 1'b0;
    forever #(APB_PERIOD / 2) pclk = ~pclk;
  end
  for (genvar i = 0; i < 8; i++) begin : g_lane_clock
    initial begin
      rx_fclk[i] = 1'b0;
      #(0.13 * i) forever #(LANE_PERIOD / 2) rx_fclk[i] = ~rx_fclk[i];
    end
    initial begin
      tx_clk[i] = 1'b0;
      #(0.21 * i + 0.05) forever #(LANE_PERIOD / 2) tx_clk[i] = ~tx_clk[i];
    end
  end

  int  cycle;
  int  unknown_count;
  bit  reported [string];

  task automatic expect_known(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (!reported.exists(name)) begin
        reported[name] = 1'b1;
        $display("reset_x: %s is unknown (%b) at %0.3f ns, core cycle %0d%s", name, value, $realtime, cycle,
                 cycle < RESET_CYCLES ? ", in reset" : ", after reset");
      end
    end
  endtask

  // control outputs once the reset has acted, and the Tx data that carries fill
  always @(negedge core_clk) begin
    if (cycle >= CHECK_FROM) begin
      expect_known("axis_tready", 32'(axis_tready));
      expect_known("apb_pready", 32'(apb_pready));
      expect_known("apb_pslverr", 32'(apb_pslverr));
      expect_known("evt_strobe", 32'(evt_strobe));
      expect_known("tx_fclk", 32'(tx_fclk));
      expect_known("apb_prdata", apb_prdata);
      expect_known("scan_out[31:0]", scan_out[31:0]);
      expect_known("scan_out[37:32]", 32'(scan_out[37:32]));
      for (int i = 0; i < 8; i++) expect_known($sformatf("tx_data_%0d", i), 32'(tx_data[i]));
    end
  end

  initial begin
    cycle = 0;
    unknown_count = 0;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    rx_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    repeat (RESET_CYCLES) begin
      @(posedge core_clk);
      cycle++;
    end
    core_rst_n = 1'b1;
    presetn = 1'b1;
    rx_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    repeat (RUN_CYCLES) begin
      @(posedge core_clk);
      cycle++;
    end
    @(negedge core_clk);

    $display("reset_x: after %0d core cycles axis_tready %b, apb_pready %b, apb_pslverr %b, evt_strobe %h, tx_fclk %b",
             cycle, axis_tready, apb_pready, apb_pslverr, evt_strobe, tx_fclk);
    for (int i = 0; i < 8; i++) $display("reset_x: tx_data_%0d %h", i, tx_data[i]);
    if (unknown_count != 0) begin
      $display("RESET X FAIL: %0d unknown samples on %0d outputs", unknown_count, reported.size());
      $error("outputs unknown after reset");
    end else begin
      $display("RESET X PASS: every control output and tx_data known from core cycle %0d to %0d", CHECK_FROM, cycle);
    end
    $finish;
  end

endmodule

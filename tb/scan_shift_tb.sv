`timescale 1ns/1ps

// The netlist flops start unknown, so a chain's output stays x until the first
// bit shifted in reaches it: the first known bit gives the measured length.
module scan_shift_tb;

  `include "scan_chains.svh"

`ifdef SCAN_LEVEL_TOP
  localparam int PORTS = 38;
`else
  localparam int PORTS = 4;
`endif
  localparam string CLOCK_NAME [4] = '{"core_clk", "rx_fclk", "tx_clk", "pclk"};

  logic [3:0]       clocks;
  logic [PORTS-1:0] scan_in;
  wire  [PORTS-1:0] scan_out;
  logic             scan_en;
  logic             test_mode;
  int               failures;

`ifdef SCAN_LEVEL_TOP
  hirson_lsi dut (
    .core_clk   (clocks[0]),
    .core_rst_n (1'b1),
    .pclk       (clocks[3]),
    .presetn    (1'b1),
    .rx_fclk_0  (clocks[1]), .rx_fclk_1 (clocks[1]), .rx_fclk_2 (clocks[1]), .rx_fclk_3 (clocks[1]),
    .rx_fclk_4  (clocks[1]), .rx_fclk_5 (clocks[1]), .rx_fclk_6 (clocks[1]), .rx_fclk_7 (clocks[1]),
    .tx_clk_0   (clocks[2]), .tx_clk_1  (clocks[2]), .tx_clk_2  (clocks[2]), .tx_clk_3  (clocks[2]),
    .tx_clk_4   (clocks[2]), .tx_clk_5  (clocks[2]), .tx_clk_6  (clocks[2]), .tx_clk_7  (clocks[2]),
    .rx_rst_n_0 (1'b1), .rx_rst_n_1 (1'b1), .rx_rst_n_2 (1'b1), .rx_rst_n_3 (1'b1),
    .rx_rst_n_4 (1'b1), .rx_rst_n_5 (1'b1), .rx_rst_n_6 (1'b1), .rx_rst_n_7 (1'b1),
    .tx_rst_n_0 (1'b1), .tx_rst_n_1 (1'b1), .tx_rst_n_2 (1'b1), .tx_rst_n_3 (1'b1),
    .tx_rst_n_4 (1'b1), .tx_rst_n_5 (1'b1), .tx_rst_n_6 (1'b1), .tx_rst_n_7 (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  lsi_lane dut (
    .core_clk   (clocks[0]),
    .core_rst_n (1'b1),
    .rx_fclk    (clocks[1]),
    .rx_rst_n   (1'b1),
    .tx_clk     (clocks[2]),
    .tx_rst_n   (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // every chain of one clock shifts at once, 100 MHz, while the other clocks stay low
  task automatic shift_clock(int clock);
    bit   sent [CHAINS][$];
    int   first_known [CHAINS];
    int   mismatches [CHAINS];
    int   longest;
    logic expected;
    logic seen;

    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      first_known[k] = -1;
      mismatches[k] = 0;
      if (CHAIN_CLOCK[k] == clock && CHAIN_LENGTH[k] > longest) longest = CHAIN_LENGTH[k];
    end
    if (longest == 0) return;

    for (int t = 0; t < longest + 32; t++) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (CHAIN_CLOCK[k] != clock) continue;
        sent[k].push_back($urandom_range(1));
        scan_in[CHAIN_INDEX[k]] = sent[k][t];
      end
      #2;
      for (int k = 0; k < CHAINS; k++) begin
        if (CHAIN_CLOCK[k] != clock) continue;
        seen = scan_out[CHAIN_INDEX[k]];
        if (first_known[k] < 0 && !$isunknown(seen)) first_known[k] = t;
        if (first_known[k] < 0) continue;
        expected = t >= CHAIN_LENGTH[k] ? sent[k][t - CHAIN_LENGTH[k]] ^ CHAIN_INVERTS[k] : 1'bx;
        if (seen !== expected) mismatches[k]++;
      end
      #3 clocks[clock] = 1'b1;
      #5 clocks[clock] = 1'b0;
    end

    for (int k = 0; k < CHAINS; k++) begin
      if (CHAIN_CLOCK[k] != clock) continue;
      if (first_known[k] < 0) begin
        $display("chain %0d: %s, FAIL: nothing came out in %0d shifts, %0d flip-flops expected",
                 CHAIN_INDEX[k], CLOCK_NAME[clock], longest + 32, CHAIN_LENGTH[k]);
        failures++;
      end else if (first_known[k] != CHAIN_LENGTH[k] || mismatches[k] != 0) begin
        $display("chain %0d: %s, FAIL: came out after %0d shifts with %0d wrong bits, %0d flip-flops expected",
                 CHAIN_INDEX[k], CLOCK_NAME[clock], first_known[k], mismatches[k], CHAIN_LENGTH[k]);
        failures++;
      end else begin
        $display("chain %0d: %s, %0d flip-flops, pattern out after exactly %0d shifts%s",
                 CHAIN_INDEX[k], CLOCK_NAME[clock], CHAIN_LENGTH[k], first_known[k],
                 CHAIN_INVERTS[k] ? ", inverted" : "");
      end
    end
  endtask

  initial begin
    clocks = '0;
    scan_in = '0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    failures = 0;
    #10;
    for (int clock = 0; clock < 4; clock++) shift_clock(clock);
    if (failures != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d scan flip-flops", CHAINS, SCAN_FLOPS);
    end
    $finish;
  end

endmodule

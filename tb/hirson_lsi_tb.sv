module hirson_lsi_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lsi_model::*;

  // registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_EVT_MASK = 12'h008;
  localparam logic [11:0] REG_SCRATCH = 12'h00C;
  localparam logic [11:0] LINK_CTRL = 12'h00;
  localparam logic [11:0] LINK_STATUS = 12'h04;
  localparam logic [11:0] SCHED_SB = 12'h08;
  localparam logic [11:0] SCHED_CMD = 12'h0C;
  localparam logic [11:0] FILL_BAND = 12'h10;
  localparam logic [11:0] TRIM_0 = 12'h20;
  localparam logic [11:0] DELAY_0 = 12'h30;
  localparam logic [11:0] LANE_CTRL = 12'h00;
  localparam logic [11:0] LANE_STATUS = 12'h04;
  localparam logic [11:0] BLOCK_CFG = 12'h08;
  localparam logic [11:0] IMPAIR_CFG = 12'h0C;
  localparam logic [11:0] CODE_ERR = 12'h10;
  localparam logic [11:0] DROP_CNT = 12'h14;
  localparam logic [11:0] SB_COUNT = 12'h18;
  localparam logic [11:0] UNDERRUN = 12'h1C;
  localparam logic [11:0] BANK_STATUS = 12'h00;
  localparam logic [11:0] BANK_DELAY = 12'h04;

  // BANK_STATUS bits of a delay change
  localparam int COVERED = 16;
  localparam int PENDING = 17;
  localparam int FILL_WAIT = 18;

  localparam int OP_INSERT = 3;
  localparam int OP_DELETE = 4;
  localparam int OP_IMPAIR = 5;

  // the run state, and the state before it (ARM or GO)
  localparam int STATE_RUN = 5;
  localparam int STATE_GO = 4;
  localparam int BASE_DELAY = 12;

  // minimum reset lengths
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam real LANE_RESET_NS = 1.0;

  function automatic logic [11:0] link_reg(int link, logic [11:0] offset);
    return 12'h100 + 12'(link) * 12'h080 + offset;
  endfunction

  function automatic logic [11:0] lane_reg(int lane, logic [11:0] offset);
    return 12'h400 + 12'(lane) * 12'h080 + offset;
  endfunction

  function automatic logic [11:0] bank_reg(int lane, logic [11:0] offset);
    return 12'h440 + 12'(lane) * 12'h080 + offset;
  endfunction

  // pins
  logic core_clk;
  logic core_rst_n;
  logic [7:0] rx_fclk;
  logic [7:0] rx_rst_n;
  logic [19:0] rx_data [0:7];
  logic [7:0] tx_clk;
  logic [7:0] tx_rst_n;
  logic [19:0] tx_data [0:7];
  logic [7:0] tx_fclk;
  logic pclk;
  logic presetn;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [2:0] apb_pprot;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic axis_tvalid;
  logic axis_tready;
  logic [143:0] axis_tdata;
  logic [15:0] axis_tuser;
  logic [15:0] evt_strobe;
  logic scan_en;
  logic test_mode;
  logic [37:0] scan_in;
  logic [37:0] scan_out;

  // bench state
  real core_period;
  real rx_period [0:7];
  real tx_period [0:7];
  real rx_start [0:7];
  real tx_start [0:7];
  logic [7:0] rx_run;
  logic [7:0] tx_run;
  stream_cfg_t lane_cfg [0:7];
  int lead [0:7];
  logic [7:0] rx_restart;
  logic [7:0] error_request;
  int error_chars [0:7];
  logic [7:0] marker_request;
  logic [7:0] marker_skip;
  logic [1:0] gen_restart;
  logic [7:0] gen_lanes;
  logic [1:0] gen_links;
  logic [1:0] gen_hold;
  logic [1:0] gen_flood;
  int gen_stall;
  int gen_ppm;
  string test;
  int seed;
  int sb_frl;
  int sb_dp;
  int dp_block;
  int frl_block;
  int ppm;
  bit bad_parity;
  bit sr_stagger;
  logic [31:0] fill_band;
  int evt_sb [0:7];
  real evt_sb_time [0:7];
  int evt_error [0:7];
  bit apb_busy;
  bit debug;
  real tx_pin_skew = 0.0;
  bit exact_ratio [0:1];
  int gap_fill [0:1];
  int gap_fill_extra [0:1];
  int programmed [0:7];

  // Rx clock start of a lane in place of a random one, where 0 or more
  real rx_phase [0:7];

  // super-block length of a lane in place of its link's, where above 0
  int lane_sb_blocks [0:7];

  // lead of a link's lane 0 in a skew run, where above 0
  int late_chars [0:1];

  // clocks
  initial begin
    real next_edge;
    core_clk = 0;
    next_edge = 0.0;
    wait (core_period > 0.0);
    forever begin
      next_edge += core_period / 2.0;
      #(next_edge - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin
    pclk = 0;
    forever #5.0 pclk = ~pclk;
  end

  for (genvar i = 0; i < 8; i++) begin : g_lane_clock
    initial begin
      real next_edge;
      // A lane clock idles high until it first runs. A netlist's clock net
      // may start from either value, and the falling edge before the first
      // rising one makes it follow the pin; a clock first started low could
      // clock its registers one event late in simulation.
      rx_fclk[i] = 1;
      forever begin
        if (!rx_run[i])
          @(posedge rx_run[i]);
        #(rx_start[i]);
        next_edge = $realtime;
        while (rx_run[i]) begin
          rx_fclk[i] = 1;
          next_edge += rx_period[i] / 2.0;
          #(next_edge - $realtime);
          rx_fclk[i] = 0;
          next_edge += rx_period[i] / 2.0;
          #(next_edge - $realtime);
        end
      end
    end

    initial begin
      real next_edge;
      tx_clk[i] = 1;
      forever begin
        if (!tx_run[i])
          @(posedge tx_run[i]);
        #(tx_start[i]);
        next_edge = $realtime;
        while (tx_run[i]) begin
          tx_clk[i] = 1;
          next_edge += tx_period[i] / 2.0;
          #(next_edge - $realtime);
          tx_clk[i] = 0;
          next_edge += tx_period[i] / 2.0;
          #(next_edge - $realtime);
        end
      end
    end

    lsi_rx_source u_rx_source (
      .fclk(rx_fclk[i]),
      .lane(i),
      .restart(rx_restart[i]),
      .cfg(lane_cfg[i]),
      .lead_chars(lead[i]),
      .error_request(error_request[i]),
      .error_chars(error_chars[i]),
      .marker_request(marker_request[i]),
      .marker_skip(marker_skip[i]),
      .data(rx_data[i])
    );

    lsi_tx_monitor u_tx_monitor (
      .fclk(tx_fclk[i]),
      .data(tx_data[i]),
      .lane(i)
    );

    // The tx_data multicycle of the constraints assumes that every data bit
    // and the tx_fclk rising edge leave on the same tx_clk edge. It is checked
    // at the pins from the lane's first tx_fclk edge on, because the data may
    // take its reset value on edges that the gated clock does not pass.
    realtime tx_clk_rise = -1.0;
    realtime tx_clk_fall = -1.0;
    realtime tx_fclk_rise = -1.0;
    realtime tx_data_change = -1.0;
    bit tx_edge_armed = 0;

    always @(posedge tx_clk[i])
      tx_clk_rise = $realtime;

    // values that settle at time zero, before any clock or reset, are not judged
    always @(posedge tx_fclk[i]) begin
      if ($realtime > 0.0) begin
        tx_fclk_rise = $realtime;
        tx_edge_armed = 1;
      end
    end

    // tx_pin_skew_ns moves the data as the check sees it, to show that it fails
    always @(tx_data[i]) begin
      if (tx_pin_skew > 0.0)
        #(tx_pin_skew);
      if ($realtime > 0.0)
        tx_data_change = $realtime;
    end

    always @(negedge tx_clk[i]) begin : tx_same_edge
      if (tx_edge_armed) begin
        if (tx_data_change > tx_clk_fall && tx_data_change != tx_clk_rise)
          lsi_checker::fail($sformatf("tx_same_edge: lane %0d tx_data changed at %0.3f ns, off the tx_clk edge at %0.3f ns",
                                      i, tx_data_change, tx_clk_rise));
        else if (tx_data_change == tx_clk_rise && tx_fclk_rise != tx_clk_rise)
          lsi_checker::fail($sformatf("tx_same_edge: lane %0d tx_data left on the tx_clk edge at %0.3f ns without a tx_fclk edge",
                                      i, tx_clk_rise));
        if (tx_fclk_rise > tx_clk_fall && tx_fclk_rise != tx_clk_rise)
          lsi_checker::fail($sformatf("tx_same_edge: lane %0d tx_fclk rose at %0.3f ns, off the tx_clk edge at %0.3f ns",
                                      i, tx_fclk_rise, tx_clk_rise));
      end
      tx_clk_fall = $realtime;
    end
  end

  lsi_axis_source u_axis_source (
    .clk(core_clk),
    .restart(gen_restart),
    .lanes_on(gen_lanes),
    .links_on(gen_links),
    .stall_percent(gen_stall),
    .ppm(gen_ppm),
    .hold(gen_hold),
    .flood(gen_flood),
    .axis_tready(axis_tready),
    .axis_tvalid(axis_tvalid),
    .axis_tdata(axis_tdata),
    .axis_tuser(axis_tuser)
  );

  // events
  always @(posedge core_clk) begin
    for (int i = 0; i < 8; i++) begin
      if (evt_strobe[i] === 1'b1) begin
        evt_sb[i]++;
        evt_sb_time[i] = $realtime;
      end
      if (evt_strobe[8 + i] === 1'b1)
        evt_error[i]++;
    end
  end

  hirson_lsi dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx_fclk_0(rx_fclk[0]),
    .rx_rst_n_0(rx_rst_n[0]),
    .rx_data_0(rx_data[0]),
    .tx_clk_0(tx_clk[0]),
    .tx_rst_n_0(tx_rst_n[0]),
    .tx_data_0(tx_data[0]),
    .tx_fclk_0(tx_fclk[0]),
    .rx_fclk_1(rx_fclk[1]),
    .rx_rst_n_1(rx_rst_n[1]),
    .rx_data_1(rx_data[1]),
    .tx_clk_1(tx_clk[1]),
    .tx_rst_n_1(tx_rst_n[1]),
    .tx_data_1(tx_data[1]),
    .tx_fclk_1(tx_fclk[1]),
    .rx_fclk_2(rx_fclk[2]),
    .rx_rst_n_2(rx_rst_n[2]),
    .rx_data_2(rx_data[2]),
    .tx_clk_2(tx_clk[2]),
    .tx_rst_n_2(tx_rst_n[2]),
    .tx_data_2(tx_data[2]),
    .tx_fclk_2(tx_fclk[2]),
    .rx_fclk_3(rx_fclk[3]),
    .rx_rst_n_3(rx_rst_n[3]),
    .rx_data_3(rx_data[3]),
    .tx_clk_3(tx_clk[3]),
    .tx_rst_n_3(tx_rst_n[3]),
    .tx_data_3(tx_data[3]),
    .tx_fclk_3(tx_fclk[3]),
    .rx_fclk_4(rx_fclk[4]),
    .rx_rst_n_4(rx_rst_n[4]),
    .rx_data_4(rx_data[4]),
    .tx_clk_4(tx_clk[4]),
    .tx_rst_n_4(tx_rst_n[4]),
    .tx_data_4(tx_data[4]),
    .tx_fclk_4(tx_fclk[4]),
    .rx_fclk_5(rx_fclk[5]),
    .rx_rst_n_5(rx_rst_n[5]),
    .rx_data_5(rx_data[5]),
    .tx_clk_5(tx_clk[5]),
    .tx_rst_n_5(tx_rst_n[5]),
    .tx_data_5(tx_data[5]),
    .tx_fclk_5(tx_fclk[5]),
    .rx_fclk_6(rx_fclk[6]),
    .rx_rst_n_6(rx_rst_n[6]),
    .rx_data_6(rx_data[6]),
    .tx_clk_6(tx_clk[6]),
    .tx_rst_n_6(tx_rst_n[6]),
    .tx_data_6(tx_data[6]),
    .tx_fclk_6(tx_fclk[6]),
    .rx_fclk_7(rx_fclk[7]),
    .rx_rst_n_7(rx_rst_n[7]),
    .rx_data_7(rx_data[7]),
    .tx_clk_7(tx_clk[7]),
    .tx_rst_n_7(tx_rst_n[7]),
    .tx_data_7(tx_data[7]),
    .tx_fclk_7(tx_fclk[7]),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pprot(apb_pprot),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .axis_tvalid(axis_tvalid),
    .axis_tready(axis_tready),
    .axis_tdata(axis_tdata),
    .axis_tuser(axis_tuser),
    .evt_strobe(evt_strobe),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // APB master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [3:0] strobe, output logic [31:0] rdata, output bit error);
    int waited;
    while (apb_busy)
      @(posedge pclk);
    apb_busy = 1;
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? wdata : 32'd0;
    apb_pstrb <= write ? strobe : 4'd0;
    apb_pprot <= 3'b010;
    @(posedge pclk);
    apb_penable <= 1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 4000 && presetn === 1'b1);
    if (waited >= 4000)
      lsi_checker::fail($sformatf("APB access to %03h never completed", address));
    rdata = apb_prdata;
    error = apb_pslverr === 1'b1;
    apb_psel <= 0;
    apb_penable <= 0;
    apb_busy = 0;
  endtask

  // setup phase at the next pclk edge
  task automatic apb_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] rdata;
    bit error;
    @(posedge pclk);
    apb_access(1, address, value, 4'hF, rdata, error);
    if (error)
      lsi_checker::fail($sformatf("APB write to %03h answered with pslverr", address));
  endtask

  // presetn drops a transfer in flight, which returns no data, so the read is repeated
  task automatic apb_read(logic [11:0] address, output logic [31:0] value);
    bit error;
    do begin
      @(posedge pclk);
      apb_access(0, address, 32'd0, 4'h0, value, error);
    end while (apb_pready !== 1'b1 && presetn !== 1'b1);
    if (error)
      lsi_checker::fail($sformatf("APB read of %03h answered with pslverr", address));
    if ($isunknown(value))
      lsi_checker::fail($sformatf("APB read of %03h returned unknown bits %08h", address, value));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] value;
    apb_read(address, value);
    if ((value & mask) !== (expected & mask))
      lsi_checker::fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", address, value, expected, mask));
  endtask

  // LANE_STATUS: reserved bits read 0 and the level is at most EB_DEPTH
  task automatic lane_status(int lane, output logic [31:0] value);
    apb_read(lane_reg(lane, LANE_STATUS), value);
    if ((value & 32'hFFFF_80F0) != 0 || value[14:8] > 7'd64)
      lsi_checker::fail($sformatf("lane %0d LANE_STATUS %08h", lane, value));
  endtask

  // stream shape of a lane at a rate
  function automatic stream_cfg_t stream_for(int lane, int rate);
    stream_cfg_t c;
    c = '0;
    c.frl = rate_is_frl(rate);
    c.block_len = c.frl ? 8'(frl_block) : 8'(dp_block);
    c.sb_blocks = c.frl ? 4'(sb_frl) : 4'(sb_dp);
    if (lane_sb_blocks[lane] > 0)
      c.sb_blocks = 4'(lane_sb_blocks[lane]);
    c.sr_period = 8'd4;
    c.sr_offset = sr_stagger ? 8'(lane % 4) : 8'd0;
    c.fill_slots = 8'(gap_fill[lane / 4]);
    c.fill_extra = 4'(gap_fill_extra[lane / 4]);
    c.bad_parity = bad_parity;
    c.lane = 3'(lane);
    return c;
  endfunction

  // a block and about three fill characters, and any fill above one slot per gap
  function automatic real block_ns(int lane);
    int unit;
    int extra;
    unit = lane_cfg[lane].frl ? 1 : 2;
    extra = (int'(lane_cfg[lane].fill_slots) - 1) * unit + (int'(lane_cfg[lane].fill_extra) - 1) * unit / 4;
    return real'(block_chars(lane_cfg[lane]) + 3 + extra) * char_time_ns(lsi_checker::rate[lane]);
  endfunction

  function automatic real random_ns(real limit);
    return real'(lsi_checker::random(int'(limit * 1000.0) + 1)) / 1000.0;
  endfunction

  // The lane clock of a link at a rate, with Rx and Tx offsets in ppm. With
  // exact_ratio the nominal period is taken from core_clk's (405 MHz is
  // exactly 9/25 of 1,125 MHz), so the launch keeps few phases against it.
  function automatic real nominal_period_ns(int link, int rate);
    if (exact_ratio[link])
      return core_period * 22.5 / rate_gbps(rate);
    return word_period_ns(rate);
  endfunction

  task automatic link_clocks(int link, int rate, int rx_ppm, int tx_ppm, real stagger_ns);
    for (int k = 0; k < 4; k++) begin
      int lane;
      lane = 4 * link + k;
      rx_period[lane] = nominal_period_ns(link, rate) / (1.0 + real'(rx_ppm) * 1.0e-6);
      tx_period[lane] = nominal_period_ns(link, rate) / (1.0 + real'(tx_ppm) * 1.0e-6);
      rx_start[lane] = random_ns(stagger_ns);
      if (rx_phase[lane] >= 0.0)
        rx_start[lane] = rx_phase[lane];
      tx_start[lane] = random_ns(stagger_ns);
      lsi_checker::rate[lane] = rate;
    end
    for (int k = 0; k < 4; k++) begin
      rx_run[4 * link + k] = 1;
      tx_run[4 * link + k] = 1;
    end
  endtask

  task automatic link_clocks_stop(int link);
    for (int k = 0; k < 4; k++) begin
      rx_run[4 * link + k] = 0;
      tx_run[4 * link + k] = 0;
    end
  endtask

  // streams and lane registers of a link
  task automatic link_program(int link, int rate, bit generator, logic [3:0] mask);
    for (int k = 0; k < 4; k++) begin
      int lane;
      lane = 4 * link + k;
      lane_cfg[lane] = stream_for(lane, rate);
      lsi_checker::cfg[lane] = lane_cfg[lane];
      lsi_checker::enabled[lane] = mask[k];
      lsi_checker::impair_now[lane] = '0;
      lsi_checker::impair_pending[lane] = 0;
      lsi_checker::restart_lane(lane);
      apb_write(lane_reg(lane, BLOCK_CFG), {20'd0, lane_cfg[lane].sb_blocks, lane_cfg[lane].block_len});
      apb_write(lane_reg(lane, IMPAIR_CFG), 32'd0);
      apb_write(lane_reg(lane, LANE_CTRL), {29'd0, generator, rate_is_frl(rate), mask[k]});
      apb_write(link_reg(link, DELAY_0 + 12'(4 * k)), 32'(lsi_checker::delay_chars[lane]));
    end
    apb_write(link_reg(link, FILL_BAND), fill_band);
  endtask

  task automatic link_enable(int link, bit trim, logic [3:0] mask, bit restart);
    lsi_checker::check_skew[link] = trim;
    apb_write(link_reg(link, LINK_CTRL), {24'd0, mask, 1'b0, restart, trim, 1'b1});
  endtask

  // wait for the run state, and for the trim when it is enabled
  // Waits for the run state, with the launch check passed when the trim is
  // enabled. A sequencer without the launch states runs in state 4, so a
  // state 4 that holds for 12 super-blocks of the reference lane counts too.
  task automatic link_wait(int link, bit trim, real limit_ns, output bit ok);
    logic [31:0] status;
    real deadline;
    real since_go;
    real super_block;
    deadline = $realtime + limit_ns;
    super_block = real'(sb_length(lane_cfg[4 * link])) * block_ns(4 * link);
    since_go = -1.0;
    ok = 0;
    status = '0;
    while (!ok && $realtime < deadline) begin
      logic [31:0] previous;
      previous = status;
      apb_read(link_reg(link, LINK_STATUS), status);
      if (status != previous)
        lsi_checker::note($sformatf("link %0d LINK_STATUS %08h", link, status));
      if (debug && status == previous) begin
        logic [31:0] lane_status [0:3];
        logic [31:0] lane_errors [0:3];
        for (int k = 0; k < 4; k++) begin
          apb_read(lane_reg(4 * link + k, LANE_STATUS), lane_status[k]);
          apb_read(lane_reg(4 * link + k, CODE_ERR), lane_errors[k]);
        end
        lsi_checker::note($sformatf("link %0d LANE_STATUS %08h %08h %08h %08h CODE_ERR %0d %0d %0d %0d", link,
                                    lane_status[0], lane_status[1], lane_status[2], lane_status[3],
                                    lane_errors[0], lane_errors[1], lane_errors[2], lane_errors[3]));
      end
      ok = status[2:0] == 3'(STATE_RUN) && (!trim || status[9]);
      if (status[2:0] == 3'(STATE_GO) && (!trim || status[9])) begin
        if (since_go < 0.0)
          since_go = $realtime;
        ok = $realtime - since_go > 12.0 * super_block;
      end else begin
        since_go = -1.0;
      end
      if (!ok)
        #200.0;
    end
    if (!ok)
      lsi_checker::fail($sformatf("link %0d not running after %0.0f ns, LINK_STATUS %08h", link, limit_ns, status));
    else
      lsi_checker::note($sformatf("link %0d running, LINK_STATUS %08h", link, status));
  endtask

  task automatic link_report(int link);
    logic [31:0] value;
    for (int k = 0; k < 4; k++) begin
      if (lsi_checker::enabled[4 * link + k]) begin
        apb_read(link_reg(link, TRIM_0 + 12'(4 * k)), value);
        lsi_checker::note($sformatf("lane %0d delay %0d: bit offset %0d, whole-slot trim %0d, checked offset %0d bits",
                                    4 * link + k, lsi_checker::delay_chars[4 * link + k], value[4:0], value[10:8],
                                    $signed(value[31:16])));
      end
    end
  endtask

  // checked traffic on a link for a number of blocks
  task automatic link_window(int link, int blocks);
    int skew_before;
    int seen_before [0:3];
    logic [31:0] errors_before [0:3];
    logic [31:0] underruns_before [0:3];
    int events_before [0:3];
    real duration;
    skew_before = lsi_checker::skew_checks[link];
    for (int k = 0; k < 4; k++)
      seen_before[k] = lsi_checker::blocks_seen[4 * link + k];
    duration = real'(blocks) * block_ns(4 * link);
    lsi_checker::set_strict(link, 1);
    for (int k = 0; k < 4; k++) begin
      apb_read(lane_reg(4 * link + k, CODE_ERR), errors_before[k]);
      apb_read(lane_reg(4 * link + k, UNDERRUN), underruns_before[k]);
    end
    for (int k = 0; k < 4; k++)
      events_before[k] = evt_error[4 * link + k];
    #(duration);
    for (int k = 0; k < 4; k++)
      if (lsi_checker::enabled[4 * link + k] && evt_error[4 * link + k] != events_before[k])
        lsi_checker::fail($sformatf("lane %0d: %0d error events on a clean stream", 4 * link + k,
                                    evt_error[4 * link + k] - events_before[k]));
    for (int k = 0; k < 4; k++) begin
      logic [31:0] errors_after;
      apb_read(lane_reg(4 * link + k, CODE_ERR), errors_after);
      if (lsi_checker::enabled[4 * link + k] && errors_after[15:0] != errors_before[k][15:0])
        lsi_checker::fail($sformatf("lane %0d: CODE_ERR went from %0d to %0d on a clean stream", 4 * link + k,
                                    errors_before[k][15:0], errors_after[15:0]));
      apb_read(lane_reg(4 * link + k, UNDERRUN), errors_after);
      if (lsi_checker::enabled[4 * link + k] && errors_after[15:0] != underruns_before[k][15:0])
        lsi_checker::fail($sformatf("lane %0d: %0d launch underruns in a checked window", 4 * link + k,
                                    errors_after[15:0] - underruns_before[k][15:0]));
    end
    for (int k = 0; k < 4; k++) begin
      int lane;
      lane = 4 * link + k;
      if (lsi_checker::enabled[lane]) begin
        if (!lsi_checker::confirmed[lane])
          lsi_checker::fail($sformatf("lane %0d: no checked block stream at the Tx pins", lane));
        if (lsi_checker::blocks_seen[lane] - seen_before[k] < blocks / 2)
          lsi_checker::fail($sformatf("lane %0d: %0d blocks in %0.0f ns", lane,
                                      lsi_checker::blocks_seen[lane] - seen_before[k], duration));
      end
    end
    if (lsi_checker::check_skew[link] && lsi_checker::skew_checks[link] - skew_before < blocks / 2)
      lsi_checker::fail($sformatf("link %0d: only %0d skew checks in the window", link,
                                  lsi_checker::skew_checks[link] - skew_before));
  endtask

  // BANK_STATUS counts every word read with odd parity, up to 0xFFFF, until a
  // write clears it. The SRAM model inverts the parity bit of 300 words written
  // on every lane, so the count has to pass 255.
  task automatic bank_parity_count();
    localparam int WORDS = 300;
    logic [31:0] value;
    int reads_before [0:7];
    int reads;
    int previous;
    int left;
    int counted;
    int total;
    real deadline;
    for (int lane = 0; lane < 8; lane++) begin
      reads_before[lane] = sram_fault::odd_reads[lane];
      sram_fault::parity_flips[lane] = WORDS;
    end
    deadline = $realtime + 5000.0;
    reads = 0;
    do begin
      previous = reads;
      #200.0;
      left = 0;
      reads = 0;
      for (int lane = 0; lane < 8; lane++) begin
        left += sram_fault::parity_flips[lane];
        reads += sram_fault::odd_reads[lane];
      end
    end while ((left > 0 || reads != previous) && $realtime < deadline);
    total = 0;
    for (int lane = 0; lane < 8; lane++) begin
      sram_fault::parity_flips[lane] = 0;
      counted = sram_fault::odd_reads[lane] - reads_before[lane];
      total += counted;
      if (counted < WORDS)
        lsi_checker::fail($sformatf("lane %0d: %0d reads of the %0d words written with odd parity", lane, counted, WORDS));
      apb_read(bank_reg(lane, BANK_STATUS), value);
      if (int'(value[15:0]) != counted)
        lsi_checker::fail($sformatf("lane %0d: BANK_STATUS counts %0d parity errors for %0d words read with odd parity",
                                    lane, value[15:0], counted));
      apb_write(bank_reg(lane, BANK_STATUS), 32'h0000_FFFF);
      apb_read(bank_reg(lane, BANK_STATUS), value);
      if (value[15:0] != 0)
        lsi_checker::fail($sformatf("lane %0d: BANK_STATUS counts %0d parity errors after a clearing write", lane, value[15:0]));
    end
    lsi_checker::note($sformatf("bank parity: %0d words read with odd parity over the eight lanes", total));
  endtask

  task automatic link_errors_clean(int link);
    logic [31:0] value;
    for (int k = 0; k < 4; k++) begin
      int lane;
      lane = 4 * link + k;
      if (lsi_checker::enabled[lane]) begin
        apb_read(bank_reg(lane, BANK_STATUS), value);
        if (value[15:0] != 0)
          lsi_checker::fail($sformatf("lane %0d: %0d bank parity errors", lane, value[15:0]));
        if (!value[16])
          lsi_checker::fail($sformatf("lane %0d: bank delay not covered", lane));
      end
    end
  endtask

  // a timed command on a link; returns the first block of its super-block
  task automatic schedule(int link, int op, int count, logic [3:0] mask, int ahead, output int first_block,
                          output int last_block);
    logic [31:0] value;
    int lane;
    int block_before;
    int block_after;
    int blocks;
    lane = 4 * link;
    while (!lsi_checker::enabled[lane])
      lane++;
    apb_read(link_reg(link, SCHED_CMD), value);
    while (value[31]) begin
      #100.0;
      apb_read(link_reg(link, SCHED_CMD), value);
    end
    block_before = lsi_checker::rx_block_now[lane];
    apb_read(lane_reg(lane, SB_COUNT), value);
    block_after = lsi_checker::rx_block_now[lane];
    blocks = sb_length(lane_cfg[lane]);
    first_block = (block_before / blocks + ahead - 1) * blocks;
    last_block = (block_after / blocks + ahead + 1) * blocks;
    apb_write(link_reg(link, SCHED_SB), {16'd0, value[15:0] + 16'(ahead)});
    apb_write(link_reg(link, SCHED_CMD), {12'd0, mask, 8'(count), 5'd0, 3'(op)});
  endtask

  task automatic impair(int link, logic [3:0] mask, logic [31:0] value, int ahead);
    int first;
    int last;
    for (int k = 0; k < 4; k++)
      if (mask[k])
        apb_write(lane_reg(4 * link + k, IMPAIR_CFG), value);
    schedule(link, OP_IMPAIR, 0, mask, ahead, first, last);
    for (int k = 0; k < 4; k++)
      if (mask[k] && lsi_checker::enabled[4 * link + k])
        lsi_checker::expect_impair(4 * link + k, value, first, last);
    lsi_checker::note($sformatf("link %0d impairment %08h on lanes %b from block %0d to %0d", link, value, mask, first, last));
  endtask

  // every lane of the mask took the impairment at the same block
  task automatic impair_settled(int link, logic [3:0] mask, real limit_ns);
    real deadline;
    bit pending;
    int first;
    deadline = $realtime + limit_ns;
    do begin
      #100.0;
      pending = 0;
      for (int k = 0; k < 4; k++)
        if (mask[k] && lsi_checker::enabled[4 * link + k] && lsi_checker::impair_pending[4 * link + k])
          pending = 1;
    end while (pending && $realtime < deadline);
    if (pending)
      lsi_checker::fail($sformatf("link %0d: impairment still pending after %0.0f ns", link, limit_ns));
    first = -2;
    for (int k = 0; k < 4; k++) begin
      int lane;
      lane = 4 * link + k;
      if (mask[k] && lsi_checker::enabled[lane] && lsi_checker::impair_applied[lane] >= 0) begin
        if (first == -2)
          first = lsi_checker::impair_applied[lane];
        else if (lsi_checker::impair_applied[lane] != first)
          lsi_checker::fail($sformatf("link %0d: lane %0d took the impairment at block %0d, another lane at %0d",
                                      link, lane, lsi_checker::impair_applied[lane], first));
      end
    end
  endtask

  // resets
  task automatic reset_all();
    core_rst_n = 0;
    presetn = 0;
    rx_rst_n = '0;
    tx_rst_n = '0;
    #50.0;
    @(posedge pclk);
    presetn <= 1;
    @(posedge core_clk);
    core_rst_n <= 1;
    rx_rst_n = '1;
    tx_rst_n = '1;
    #100.0;
  endtask

  // a common base above the Rx skew, and the wanted skew on top
  task automatic random_delays(int link, int limit);
    for (int k = 0; k < 4; k++)
      lsi_checker::delay_chars[4 * link + k] = BASE_DELAY + lsi_checker::random(limit + 1);
  endtask

  // Rx skew in characters; whole slots in DP
  task automatic random_leads(int link, int limit, bit frl);
    for (int k = 0; k < 4; k++)
      lead[4 * link + k] = frl ? lsi_checker::random(limit + 1) : 2 * lsi_checker::random(limit / 2 + 1);
  endtask

  // a link from stopped clocks to checked traffic
  task automatic link_up(int link, int rate, bit generator, int rx_ppm, int tx_ppm, bit trim, bit restart);
    for (int k = 0; k < 4; k++)
      rx_restart[4 * link + k] = 1;
    gen_restart[link] = 1;
    link_clocks_stop(link);
    link_program(link, rate, generator, 4'hF);
    #20.0;
    if (!generator)
      for (int k = 0; k < 4; k++)
        rx_restart[4 * link + k] = 0;
    link_clocks(link, rate, generator ? 0 : rx_ppm, tx_ppm, 2.0 * word_period_ns(rate));
    if (generator)
      generator_start(link);
    link_enable(link, trim, 4'hF, restart);
  endtask

  // the generator starts a link's pattern once every lane's Tx side is ready
  task automatic generator_start(int link);
    logic [31:0] value;
    bit ready;
    real deadline;
    deadline = $realtime + 5000.0;
    do begin
      ready = 1;
      for (int k = 0; k < 4; k++) begin
        lane_status(4 * link + k, value);
        if (!value[2])
          ready = 0;
      end
    end while (!ready && $realtime < deadline);
    if (!ready)
      lsi_checker::fail($sformatf("link %0d: Tx sides not ready for the generator", link));
    for (int k = 0; k < 4; k++)
      lsi_checker::restart_lane(4 * link + k);
    @(posedge core_clk);
    gen_restart[link] <= 0;
    gen_lanes[4 * link +: 4] <= 4'hF;
    gen_links[link] <= 1;
  endtask

  // settle for the HALF commands that follow a trim, 3 super-blocks ahead
  task automatic link_ready(int link, bit trim);
    bit ok;
    real super_block;
    super_block = real'(sb_length(lane_cfg[4 * link])) * block_ns(4 * link);
    link_wait(link, trim, 20000.0 + 80.0 * super_block, ok);
    link_report(link);
    #(6.0 * super_block + 2.0 * block_ns(4 * link));
  endtask

  // the lowest delivered rate over the lanes
  task automatic figure_rate();
    real lowest;
    lowest = 1.0e9;
    for (int lane = 0; lane < 8; lane++) begin
      real gbps;
      gbps = lsi_checker::lane_gbps(lane);
      lsi_checker::note($sformatf("lane %0d delivered %0.4f Gb/s, %0d characters in %0.3f ns less %0d compensation fill",
                                  lane, gbps, lsi_checker::rate_chars[lane],
                                  lsi_checker::rate_last[lane] - lsi_checker::rate_first[lane], lsi_checker::rate_fill[lane]));
      if (gbps < lowest)
        lowest = gbps;
    end
    lowest = real'(longint'(lowest * 1000.0)) / 1000.0;
    $display("FIGURE lane_gbps_min %0.3f", lowest);
    if (lowest < 12.0)
      lsi_checker::fail($sformatf("lowest lane delivers %0.3f Gb/s", lowest));
  endtask

  // a LINK_CTRL write that changes neither enable nor the mask leaves the link running
  task automatic link_ctrl_same(int link);
    logic [31:0] value;
    apb_write(link_reg(link, LINK_CTRL), 32'h0000_00F3);
    apb_read(link_reg(link, LINK_STATUS), value);
    if ((value[2:0] != 3'(STATE_RUN) && value[2:0] != 3'(STATE_GO)) || !value[8] || !value[9])
      lsi_checker::fail($sformatf("link %0d: LINK_STATUS %08h after a LINK_CTRL write that keeps enable and mask", link, value));
    apb_expect(link_reg(link, LINK_CTRL), 32'h0000_00F3, 32'hFFFF_FFFF);
  endtask

  task automatic test_workload();
    int window_insert;
    logic [3:0] window_mask;
    window_mask = 4'hF;
    sb_frl = 1;
    bad_parity = 1;
    void'($value$plusargs("sb_frl=%d", sb_frl));
    for (int link = 0; link < 2; link++) begin
      random_delays(link, 40);
      random_leads(link, 4, 1);
      link_up(link, RATE_FRL12, 0, 0, 0, 1, 0);
    end
    link_ready(0, 1);
    link_ready(1, 1);
    link_ctrl_same(0);
    link_ctrl_same(1);
    lsi_checker::set_strict(0, 1);
    lsi_checker::set_strict(1, 1);

    // parity recomputed on every codeword, mode 3 acting as 1
    impair(0, 4'hF, 32'h0000_0001, 3);
    impair(1, 4'hF, 32'h0000_0003, 3);
    fork
      impair_settled(0, 4'hF, 20.0 * block_ns(0));
      impair_settled(1, 4'hF, 20.0 * block_ns(4));
    join
    #(2.0 * block_ns(0));

    // fill slots inserted on link 0 inside the window, as compensation
    // would (one slot on every lane) or as a gap of the lanes would
    if ($value$plusargs("window_insert=%d", window_insert)) begin
      int first;
      int last;
      void'($value$plusargs("window_mask=%h", window_mask));
      schedule(0, OP_INSERT, window_insert, window_mask, command_ahead(0), first, last);
      lsi_checker::note($sformatf("link 0 insertion of %0d slots on lanes %b at block %0d", window_insert, window_mask, first));
    end
    lsi_checker::rate_start();
    fork
      link_window(0, 30);
      link_window(1, 30);
    join
    figure_rate();
    link_errors_clean(0);
    link_errors_clean(1);
    bank_parity_count();
    launch_never_underran();
    launch_underruns(0);
  endtask

  function automatic int rate_from_name(string name);
    case (name)
      "frl12": return RATE_FRL12;
      "frl10": return RATE_FRL10;
      "frl8": return RATE_FRL8;
      "frl6": return RATE_FRL6;
      "frl3": return RATE_FRL3;
      "dp810": return RATE_DP810;
      "dp540": return RATE_DP540;
      "dp270": return RATE_DP270;
      "dp162": return RATE_DP162;
      default: begin
        lsi_checker::fail($sformatf("unknown rate %s", name));
        return RATE_FRL12;
      end
    endcase
  endfunction

  // Rx skew in characters, with at least one odd number of DP characters
  task automatic random_leads_odd(int link, int limit);
    int odd;
    for (int k = 0; k < 4; k++)
      lead[4 * link + k] = lsi_checker::random(limit + 1);
    odd = 4 * link + lsi_checker::random(4);
    lead[odd] = lead[odd] | 1;
  endtask

  // delays of a skew run, small or at both ends of the range
  task automatic skew_delays(int link, int rate, bit ends);
    int top;
    int base;
    top = rate_is_frl(rate) ? 4096 : 8192;
    if (ends) begin
      lsi_checker::delay_chars[4 * link] = 0;
      lsi_checker::delay_chars[4 * link + 1] = top;
      lsi_checker::delay_chars[4 * link + 2] = 1;
      lsi_checker::delay_chars[4 * link + 3] = top - 1;
    end else if (rate_is_frl(rate)) begin
      random_delays(link, 24);
    end else begin
      base = BASE_DELAY + lsi_checker::random(16);
      lsi_checker::delay_chars[4 * link] = base;
      lsi_checker::delay_chars[4 * link + 1] = base + 1;
      lsi_checker::delay_chars[4 * link + 2] = base + 2 + lsi_checker::random(3);
      lsi_checker::delay_chars[4 * link + 3] = base + lsi_checker::random(20);
    end
  endtask

  // the longest programmed delay of a link has passed through its banks
  task automatic delays_covered(int link);
    #(real'(max_delay(link) + 2 * block_chars(lane_cfg[4 * link])) * char_time_ns(lsi_checker::rate[4 * link]));
  endtask

  task automatic skew_note(int link, string what);
    lsi_checker::note($sformatf("link %0d %s at %s: %0d pairwise skew checks, worst %0.3f characters, %0d fill changes",
                                link, what, rate_name(lsi_checker::rate[4 * link]), lsi_checker::skew_checks[link],
                                lsi_checker::skew_worst[link], lsi_checker::compensations[link]));
  endtask

  // block starts seen before a restart are forgotten
  task automatic link_restarted(int link);
    link_ready(link, 1);
    for (int k = 0; k < 4; k++)
      lsi_checker::restart_lane(4 * link + k);
    delays_covered(link);
    link_window(link, 16);
  endtask

  // LOAD_COUNT reaches the lanes halfway between the latest lane's
  // super-block start and the earliest lane's next one, measured over the
  // period before, so with Rx skew inside the count check's limit every lane
  // loads at the same start and the first compare finds the counts equal. A
  // start, the first after reset or one after a restart, therefore reaches
  // the run state with the mismatch count of LINK_STATUS unchanged.
  task automatic start_counted(int link, string what, logic [31:0] status_before, output bit ok);
    logic [31:0] status;
    real deadline;
    deadline = $realtime + 20000.0 + 80.0 * real'(sb_length(lane_cfg[4 * link])) * block_ns(4 * link);
    do begin
      apb_read(link_reg(link, LINK_STATUS), status);
      ok = status[23:16] == status_before[23:16];
      if (ok && status[2:0] != 3'(STATE_RUN))
        #100.0;
    end while (ok && status[2:0] != 3'(STATE_RUN) && $realtime < deadline);
    if (!ok)
      lsi_checker::fail($sformatf("link %0d %s: count mismatches went from %0d to %0d with Rx skew inside the count check's limit, LINK_STATUS %08h",
                                  link, what, status_before[23:16], status[23:16], status));
    else
      lsi_checker::note($sformatf("link %0d %s: no count mismatch, leads %0d %0d %0d %0d characters, LINK_STATUS %08h", link, what,
                                  lead[4 * link], lead[4 * link + 1], lead[4 * link + 2], lead[4 * link + 3], status));
  endtask

  // A skew start or restart without a count mismatch, then its checked
  // traffic. Lane clocks that stopped and ran again first send what their
  // launch FIFOs held of the old stream, so the blocks seen are forgotten
  // then, or they could stand for blocks of the new one with the same number.
  task automatic skew_started_link(int link, string what, bit forget, logic [31:0] status_before, output bit ok);
    start_counted(link, what, status_before, ok);
    if (!ok)
      return;
    if (forget) begin
      link_restarted(link);
    end else begin
      link_ready(link, 1);
      delays_covered(link);
      link_window(link, 16);
    end
  endtask

  // Link 0 runs its Tx clocks at an exact ratio to core_clk and its Rx side
  // ppm faster; link 1 runs Tx 23 ppm off the nominal rate and Rx ppm slower.
  // Every lane starts at a random phase. Then link 0 restarts from LINK_CTRL
  // and link 1 through Tx clocks that stop and start at new phases.
  task automatic skew_phase(int rate0, int rate1, bit ends, bit stop_first, bit restart);
    int rates [0:1];
    logic [31:0] status_before [0:1];
    bit started [0:1];
    rates[0] = rate0;
    rates[1] = rate1;
    for (int link = 0; link < 2; link++) begin
      lsi_checker::set_strict(link, 0);
      if (rate_is_frl(rates[link]))
        random_leads(link, 4, 1);
      else
        random_leads_odd(link, 5);
      if (late_chars[link] > 0) begin
        lead[4 * link] = late_chars[link];
        rx_phase[4 * link] = 0.0;
      end
      skew_delays(link, rates[link], ends);
      apb_read(link_reg(link, LINK_STATUS), status_before[link]);
    end
    if (stop_first) begin
      link_clocks_stop(0);
      link_clocks_stop(1);
      #(100.0 + random_ns(300.0));
    end
    exact_ratio[0] = 1;
    exact_ratio[1] = 0;
    link_up(0, rate0, 0, ppm, 0, 1, stop_first);
    #(random_ns(50.0));
    link_up(1, rate1, 0, -ppm, 23, 1, stop_first);
    fork
      skew_started_link(0, "start", stop_first, status_before[0], started[0]);
      skew_started_link(1, "start", stop_first, status_before[1], started[1]);
    join
    if (!started[0] || !started[1])
      return;
    skew_note(0, "start");
    skew_note(1, "start");
    link_errors_clean(0);
    link_errors_clean(1);
    if (!restart)
      return;

    for (int link = 0; link < 2; link++) begin
      lsi_checker::set_strict(link, 0);
      for (int k = 0; k < 4; k++)
        lsi_checker::restart_lane(4 * link + k);
      apb_read(link_reg(link, LINK_STATUS), status_before[link]);
    end
    fork
      link_enable(0, 1, 4'hF, 1);
      begin
        for (int k = 4; k < 8; k++)
          tx_run[k] = 0;
        #(300.0 + random_ns(100.0));
        for (int k = 4; k < 8; k++)
          tx_start[k] = random_ns(2.0 * tx_period[k]);
        for (int k = 4; k < 8; k++)
          tx_run[k] = 1;
      end
    join
    fork
      skew_started_link(0, "restart", 1, status_before[0], started[0]);
      skew_started_link(1, "restart", 1, status_before[1], started[1]);
    join
    if (!started[0] || !started[1])
      return;
    skew_note(0, "restart");
    skew_note(1, "restart");
    link_errors_clean(0);
    link_errors_clean(1);
  endtask

  // Two rates of a kind in each of two phases, with Rx faster on link 0 and
  // slower on link 1, and the restarts in the second; FRL 3 Gb/s runs in the
  // directed set only. The second DP phase has six blocks of 8 slots to the
  // super-block, so the count check takes Rx skew up to 22 slots, and link
  // 0's lane 0 sends 37 characters of fill ahead of its stream on the
  // earliest Rx clock. Its super-block starts then trail the other lanes' by
  // 14 to 18.5 slots, 117 to 154 core cycles at 2.7 Gb/s, in the start and
  // in the LINK_CTRL restart. +late_blocks gives that lane another
  // super-block length, so its counts never agree.
  task automatic test_skew(bit frl);
    int rates [0:1][0:1];
    if (frl)
      rates = '{'{RATE_FRL12, RATE_FRL10}, '{RATE_FRL8, RATE_FRL6}};
    else
      rates = '{'{RATE_DP810, RATE_DP540}, '{RATE_DP270, RATE_DP162}};
    sb_frl = 1;
    sb_dp = 2;
    dp_block = 8;
    for (int phase = 0; phase < 2; phase++) begin
      frl_block = phase == 0 ? 99 : 33;
      if (!frl && phase == 1) begin
        sb_dp = 6;
        late_chars[0] = 37;
        void'($value$plusargs("late_blocks=%d", lane_sb_blocks[0]));
      end
      skew_phase(rates[phase][0], rates[phase][1], 0, phase > 0, phase == 1);
    end
    if (frl)
      frl_link_limits(1);
  endtask

  // one rate on both links, +ends for delays at both ends of the range
  task automatic test_skew_rate();
    string name;
    int rate;
    bit ends;
    if (!$value$plusargs("rate=%s", name))
      name = "frl12";
    rate = rate_from_name(name);
    ends = $test$plusargs("ends");
    sb_frl = 1;
    sb_dp = 2;
    dp_block = ends ? 64 : 8;
    frl_block = 99;
    skew_phase(rate, rate, ends, 0, 1);
  endtask

  // fill added ahead of blocks first..last of a lane, against the source
  function automatic int fill_change(int lane, int first, int last);
    int total;
    int slot;
    total = 0;
    for (int b = first; b <= last; b++) begin
      slot = b % lsi_checker::RING;
      if (lsi_checker::ring_block[lane][slot] == b && lsi_checker::ring_gap_known[lane][slot])
        total += lsi_checker::ring_gap[lane][slot] - lsi_checker::rx_gap_chars(lane, b);
    end
    return total;
  endfunction

  function automatic int max_delay(int link);
    int most;
    most = 0;
    for (int k = 0; k < 4; k++)
      if (lsi_checker::delay_chars[4 * link + k] > most)
        most = lsi_checker::delay_chars[4 * link + k];
    return most;
  endfunction

  // super-blocks between a scheduled command and its count: at least 3, and
  // enough for the register writes (about 1.5 us) on short super-blocks
  function automatic int command_ahead(int link);
    real super_block;
    super_block = real'(sb_length(lane_cfg[4 * link])) * block_ns(4 * link);
    if (super_block * 3.0 >= 1500.0)
      return 3;
    return int'(1500.0 / super_block) + 1;
  endfunction

  task automatic fill_burst(int link, int op, int count);
    int ahead;
    int first;
    int last;
    int blocks;
    int change;
    int unit;
    blocks = sb_length(lane_cfg[4 * link]);
    unit = lane_cfg[4 * link].frl ? 1 : 2;
    ahead = command_ahead(link);
    schedule(link, op, count, 4'hF, ahead, first, last);
    #(real'(ahead * blocks + 6) * block_ns(4 * link) + real'(max_delay(link)) * char_time_ns(lsi_checker::rate[4 * link]));
    for (int k = 0; k < 4; k++) begin
      change = fill_change(4 * link + k, first, last + blocks);
      if (op == OP_INSERT && change != count * unit)
        lsi_checker::fail($sformatf("lane %0d: %0d fill characters inserted, programmed %0d slots", 4 * link + k, change, count));
      if (op == OP_DELETE && (change > -unit || change < -count * unit))
        lsi_checker::fail($sformatf("lane %0d: %0d fill characters deleted, programmed up to %0d slots", 4 * link + k, -change, count));
    end
    lsi_checker::note($sformatf("link %0d fill %s of %0d slots at block %0d", link, op == OP_INSERT ? "insertion" : "deletion", count, first));
  endtask

  task automatic code_errors(int lane, int count);
    logic [31:0] value;
    int link;
    link = lane / 4;
    lsi_checker::set_strict(link, 0);
    error_chars[lane] = count;
    error_request[lane] = ~error_request[lane];
    #(3.0 * block_ns(lane));
    apb_read(lane_reg(lane, CODE_ERR), value);
    if (value[15:0] < 16'(count))
      lsi_checker::fail($sformatf("lane %0d: CODE_ERR %0d after %0d bad characters", lane, value[15:0], count));
    apb_write(lane_reg(lane, CODE_ERR), 32'h1);
    apb_expect(lane_reg(lane, CODE_ERR), 32'd0, 32'hFFFF);
  endtask

  // impairments on the streams of both links
  task automatic test_impair(bit generator);
    sb_frl = 2;
    sb_dp = 2;
    bad_parity = 1;
    lsi_checker::delay_chars[0] = BASE_DELAY + 3;
    lsi_checker::delay_chars[1] = BASE_DELAY;
    lsi_checker::delay_chars[2] = BASE_DELAY + 17;
    lsi_checker::delay_chars[3] = generator ? BASE_DELAY + 40 : 1500;
    lsi_checker::delay_chars[4] = BASE_DELAY + 5;
    lsi_checker::delay_chars[5] = BASE_DELAY + 6;
    lsi_checker::delay_chars[6] = BASE_DELAY + 9;
    lsi_checker::delay_chars[7] = BASE_DELAY + 22;
    random_leads(0, 3, 1);
    random_leads(1, 3, 0);
    if (generator) begin
      gen_stall = 20;
      gen_ppm = 0;
    end
    link_up(0, RATE_FRL12, generator, 0, 0, 1, 0);
    link_up(1, RATE_DP540, generator, 0, 0, 1, 0);
    link_ready(0, 1);
    link_ready(1, 1);
    fork
      link_window(0, 8);
      link_window(1, 8);
    join
    link_errors_clean(0);

    // marker moves with parity recomputed, and SR moves on DP
    impair(0, 4'hF, 32'h0000_0509, 3);
    impair(1, 4'hF, 32'h0000_0304, 3);
    fork
      impair_settled(0, 4'hF, 20.0 * block_ns(0));
      impair_settled(1, 4'hF, 20.0 * block_ns(4));
    join
    fork
      link_window(0, 8);
      link_window(1, 8);
    join

    // corrupted parity and both markers moved on two lanes only
    impair(0, 4'b0101, 32'h00FF_090E, 3);
    impair(1, 4'b0110, 32'h0000_070C, 3);
    fork
      impair_settled(0, 4'b0101, 20.0 * block_ns(0));
      impair_settled(1, 4'b0110, 20.0 * block_ns(4));
    join

    // fill bursts
    fork
      fill_burst(0, OP_INSERT, 6);
      fill_burst(1, OP_INSERT, 5);
    join
    fork
      fill_burst(0, OP_DELETE, 2);
      fill_burst(1, OP_DELETE, 2);
    join
    fork
      link_window(0, 8);
      link_window(1, 8);
    join

    // odd DP delays raised in traffic
    lsi_checker::set_strict(1, 0);
    lsi_checker::delay_chars[4] = BASE_DELAY + 12;
    lsi_checker::delay_chars[5] = BASE_DELAY + 13;
    lsi_checker::delay_chars[6] = BASE_DELAY + 9;
    lsi_checker::delay_chars[7] = BASE_DELAY + 31;
    for (int k = 0; k < 4; k++) begin
      apb_write(link_reg(1, DELAY_0 + 12'(4 * k)), 32'(lsi_checker::delay_chars[4 + k]));
      lsi_checker::restart_lane(4 + k);
    end
    #(8.0 * real'(sb_length(lane_cfg[4])) * block_ns(4));
    link_ready(1, 1);
    #(12.0 * block_ns(4));
    for (int k = 0; k < 4; k++)
      lsi_checker::restart_lane(4 + k);
    #(4.0 * block_ns(4));
    link_window(1, 12);
    link_errors_clean(1);

    // code errors and their counter, last because they may restart the links
    if (!generator) begin
      code_errors(6, 3);
      code_errors(1, 5);
    end
  endtask

  // The scrambling runs check every character and the fill, not the skew,
  // which the skew runs check
  task automatic data_only();
    lsi_checker::check_skew[0] = 0;
    lsi_checker::check_skew[1] = 0;
  endtask

  // FILL_BAND from the levels that the start left: low below the lowest
  // level and high above the highest, so a drift of a few slots compensates
  task automatic band_near_levels(int link, int below, int above);
    logic [31:0] value;
    int lowest;
    int highest;
    lowest = 64;
    highest = 0;
    for (int k = 0; k < 4; k++) begin
      lane_status(4 * link + k, value);
      if (int'(value[14:8]) < lowest)
        lowest = int'(value[14:8]);
      if (int'(value[14:8]) > highest)
        highest = int'(value[14:8]);
    end
    lowest = lowest > below ? lowest - below : 0;
    highest = highest + above < 64 ? highest + above : 64;
    lsi_checker::note($sformatf("link %0d FILL_BAND low %0d high %0d", link, lowest, highest));
    apb_write(link_reg(link, FILL_BAND), {16'd0, 8'(highest), 8'(lowest)});
  endtask

  // Scrambled streams with Tx 100 ppm faster than Rx on link 0 and slower on
  // link 1, until each link has compensated three times. The fill band is
  // set close to the levels to reach that sooner.
  task automatic test_compensate();
    string name;
    int rate;
    int tx_ppm;
    real deadline;
    if (!$value$plusargs("rate=%s", name))
      name = "frl12";
    rate = rate_from_name(name);
    tx_ppm = 100;
    void'($value$plusargs("tx_ppm=%d", tx_ppm));
    sb_frl = 1;
    sb_dp = 2;
    dp_block = 16;
    for (int link = 0; link < 2; link++) begin
      random_delays(link, 20);
      random_leads(link, 4, rate_is_frl(rate));
    end
    link_up(0, rate, 0, 0, tx_ppm, 1, 0);
    link_up(1, rate, 0, 0, -tx_ppm, 1, 0);
    link_ready(0, 1);
    link_ready(1, 1);
    data_only();
    band_near_levels(0, 2, 6);
    band_near_levels(1, 6, 2);
    deadline = $realtime + 400000.0;
    while ((lsi_checker::insertions[0] < 3 || lsi_checker::deletions[1] < 3) && $realtime < deadline)
      fork
        link_window(0, 24);
        link_window(1, 24);
      join
    for (int link = 0; link < 2; link++)
      lsi_checker::note($sformatf("link %0d at %s, Tx %0d ppm: %0d insertions and %0d deletions, every character checked",
                                  link, rate_name(rate), link == 0 ? tx_ppm : -tx_ppm,
                                  lsi_checker::insertions[link], lsi_checker::deletions[link]));
    if (lsi_checker::insertions[0] < 3)
      lsi_checker::fail($sformatf("link 0: %0d fill insertions with Tx faster than Rx", lsi_checker::insertions[0]));
    if (lsi_checker::deletions[1] < 3)
      lsi_checker::fail($sformatf("link 1: %0d fill deletions with Tx slower than Rx", lsi_checker::deletions[1]));
    link_errors_clean(0);
    link_errors_clean(1);
  endtask

  // The longest INSERT that fits: the highest level plus the burst is
  // EB_DEPTH, less 4 slots for the level's swing with the launch demand
  // (2 were seen to overflow).
  task automatic burst_at_limit(int link);
    logic [31:0] value;
    int highest;
    int margin;
    int count;
    int events_before [0:3];
    highest = 0;
    for (int k = 0; k < 4; k++) begin
      lane_status(4 * link + k, value);
      if (int'(value[14:8]) > highest)
        highest = int'(value[14:8]);
      events_before[k] = evt_error[4 * link + k];
    end
    margin = 4;
    void'($value$plusargs("burst_margin=%d", margin));
    count = 64 - highest - margin;
    lsi_checker::note($sformatf("link %0d: highest level %0d, burst of %0d fill slots", link, highest, count));
    fill_burst(link, OP_INSERT, count);
    for (int k = 0; k < 4; k++)
      if (evt_error[4 * link + k] != events_before[k])
        lsi_checker::fail($sformatf("lane %0d: %0d error events in a burst that fits", 4 * link + k,
                                    evt_error[4 * link + k] - events_before[k]));
  endtask

  // fill bursts on scrambled streams; the sink must stay in step
  task automatic test_burst();
    sb_frl = 1;
    sb_dp = 2;
    dp_block = 16;
    for (int link = 0; link < 2; link++)
      random_delays(link, 20);
    random_leads(0, 4, 1);
    random_leads(1, 4, 0);
    link_up(0, RATE_FRL12, 0, 0, 0, 1, 0);
    link_up(1, RATE_DP810, 0, 0, 0, 1, 0);
    link_ready(0, 1);
    link_ready(1, 1);
    data_only();
    fork
      link_window(0, 8);
      link_window(1, 8);
    join
    fork
      burst_at_limit(0);
      burst_at_limit(1);
    join
    fork
      link_window(0, 12);
      link_window(1, 12);
    join
    fork
      fill_burst(0, OP_DELETE, 2);
      fill_burst(1, OP_DELETE, 2);
    join
    fork
      link_window(0, 12);
      link_window(1, 12);
    join
    link_errors_clean(0);
    link_errors_clean(1);
  endtask

  // New delays on running lanes. The lanes that change may show fill inside
  // a block or skipped characters, and every other character must still
  // descramble to the source's.
  task automatic delay_steps(int link, logic [3:0] mask, int delays [0:3]);
    lsi_checker::settling[link] = 1;
    lsi_checker::check_skew[link] = 0;
    for (int k = 0; k < 4; k++)
      if (mask[k])
        lsi_checker::tolerant[4 * link + k] = 1;
    fork
      link_window(link, 3 * 4 * sb_length(lane_cfg[4 * link]) + 8);
      begin
        #(4.0 * block_ns(4 * link));
        for (int k = 0; k < 4; k++) begin
          if (mask[k]) begin
            lsi_checker::note($sformatf("lane %0d delay from %0d to %0d characters", 4 * link + k,
                                        lsi_checker::delay_chars[4 * link + k], delays[k]));
            lsi_checker::delay_chars[4 * link + k] = delays[k];
            programmed[4 * link + k] = delays[k];
            apb_write(link_reg(link, DELAY_0 + 12'(4 * k)), 32'(delays[k]));
          end
        end
      end
    join

    // a cut that moves only fill waits for the fill of the stream
    delays_covered_poll(link, mask, 20000.0);
    #(4.0 * block_ns(4 * link) + pin_latency_ns(4 * link));
    for (int k = 0; k < 4; k++) begin
      if (mask[k]) begin
        lsi_checker::note($sformatf("lane %0d: %0d fill characters inside blocks, %0d characters skipped", 4 * link + k,
                                    lsi_checker::fill_inside[4 * link + k], lsi_checker::skipped[4 * link + k]));
        lsi_checker::tolerant[4 * link + k] = 0;
        lsi_checker::fill_inside[4 * link + k] = 0;
        lsi_checker::skipped[4 * link + k] = 0;
      end
    end
    lsi_checker::settling[link] = 0;
    lsi_checker::set_strict(link, 1);
    link_window(link, 16);
  endtask

  task automatic test_delay_change();
    int delays [0:3];
    sb_frl = 1;
    sb_dp = 2;
    dp_block = 32;
    lsi_checker::delay_chars[0] = 20;
    lsi_checker::delay_chars[1] = 24;
    lsi_checker::delay_chars[2] = 70;
    lsi_checker::delay_chars[3] = 50;
    lsi_checker::delay_chars[4] = 30;
    lsi_checker::delay_chars[5] = 34;
    lsi_checker::delay_chars[6] = 90;
    lsi_checker::delay_chars[7] = 40;
    random_leads(0, 4, 1);
    random_leads(1, 4, 0);
    link_up(0, RATE_FRL12, 0, 0, 0, 1, 0);
    link_up(1, RATE_DP810, 0, 0, 0, 1, 0);
    link_ready(0, 1);
    link_ready(1, 1);
    data_only();
    fork
      link_window(0, 8);
      link_window(1, 8);
    join

    // raises, one of them by an odd number of DP characters
    fork
      begin
        delays = '{0, 61, 0, 0};
        delay_steps(0, 4'b0010, delays);
      end
      begin
        delays = '{0, 72, 0, 45};
        delay_steps(1, 4'b1010, delays);
      end
    join

    // cuts: to 4 slots or more (4 fill slots, then skipped slots) and to 3 or less
    fork
      begin
        delays = '{0, 0, 45, 2};
        delay_steps(0, 4'b1100, delays);
      end
      begin
        delays = '{4, 0, 60, 0};
        delay_steps(1, 4'b0101, delays);
      end
    join
    link_errors_clean(0);
    link_errors_clean(1);
  endtask

  // delay changes that move only fill
  function automatic int bank_slots(int lane, int chars);
    return lane_cfg[lane].frl ? chars : chars / 2;
  endfunction

  function automatic real slot_ns(int lane);
    return char_time_ns(lsi_checker::rate[lane]) * (lane_cfg[lane].frl ? 1.0 : 2.0);
  endfunction

  // A slot leaves the pins some time after the bank sends it: the return
  // path, parity stage, scrambler and encoder, and up to 28 words in the
  // launch FIFO. Block starts closer than this to the poll that saw covered
  // are not judged.
  function automatic real pin_latency_ns(int lane);
    return 32.0 * word_period_ns(lsi_checker::rate[lane]) + 40.0 * core_period;
  endfunction

  // whole fill slots that a cut can remove from one gap, one less for a DP
  // cut with the half-slot shift on at either end
  function automatic int removable(int lane, int to);
    int slots;
    slots = gap_fill[lane / 4];
    if (!lane_cfg[lane].frl && (programmed[lane] % 2 == 1 || to % 2 == 1))
      slots = slots - 1;
    return slots > 0 ? slots : 1;
  endfunction

  task automatic bank_state(int lane, output logic [31:0] status, output int lag);
    logic [31:0] value;
    apb_read(bank_reg(lane, BANK_STATUS), status);
    apb_read(bank_reg(lane, BANK_DELAY), value);
    lag = int'(value[12:0]);
    if (status[COVERED] != !(status[PENDING] || status[FILL_WAIT]))
      lsi_checker::fail($sformatf("lane %0d: BANK_STATUS %08h, covered is not the inverse of pending or fill_wait", lane, status));
  endtask

  // +covered_early takes a change as covered when it is written, as a bank
  // whose covered rose too soon would show it, so the pair check must fail
  task automatic delays_to(int link, logic [3:0] mask, int delays [0:3], bit kept);
    bit early;
    early = $test$plusargs("covered_early");
    for (int k = 0; k < 4; k++) begin
      int lane;
      lane = 4 * link + k;
      if (mask[k]) begin
        if (kept)
          lsi_checker::note($sformatf("lane %0d delay from %0d to %0d characters, kept until fill comes", lane,
                                      programmed[lane], delays[k]));
        else
          lsi_checker::note($sformatf("lane %0d delay from %0d to %0d characters", lane, programmed[lane], delays[k]));
        if (!kept) begin
          if (lane_cfg[lane].frl) begin
            lsi_checker::fill_owed[lane] += delays[k] - programmed[lane];
          end else begin
            lsi_checker::fill_owed[lane] += 2 * (delays[k] / 2 - programmed[lane] / 2);
            lsi_checker::half_owed[lane] += delays[k] % 2 - programmed[lane] % 2;
          end
          lsi_checker::settle_until[lane] = 1.0e18;
          if (early) begin
            lsi_checker::settle_until[lane] = $realtime + pin_latency_ns(lane);
            lsi_checker::delay_chars[lane] = delays[k];
          end
        end
        programmed[lane] = delays[k];
        apb_write(link_reg(link, DELAY_0 + 12'(4 * k)), 32'(delays[k]));
      end
    end
  endtask

  // Polls BANK_STATUS of the changed lanes. When a lane shows covered its
  // lag must be the new delay, and its pairs are checked against that delay
  // from the block starts that this poll's time allows.
  task automatic delays_covered_poll(int link, logic [3:0] mask, real limit_ns);
    logic [31:0] status [0:3];
    int lag [0:3];
    logic [3:0] waiting;
    real start;
    start = $realtime;
    waiting = mask;
    while (waiting != 0 && $realtime < start + limit_ns) begin
      for (int k = 0; k < 4; k++) begin
        int lane;
        lane = 4 * link + k;
        if (waiting[k]) begin
          bank_state(lane, status[k], lag[k]);
          if (status[k][COVERED]) begin
            waiting[k] = 0;
            lsi_checker::delay_chars[lane] = programmed[lane];
            lsi_checker::settle_until[lane] = $realtime + pin_latency_ns(lane);
            lsi_checker::note($sformatf("lane %0d covered at %0d characters %0.0f ns after the change", lane,
                                        programmed[lane], $realtime - start));
            if (lag[k] != bank_slots(lane, programmed[lane]))
              lsi_checker::fail($sformatf("lane %0d: BANK_DELAY %0d slots with covered set, programmed %0d slots", lane,
                                          lag[k], bank_slots(lane, programmed[lane])));
          end
        end
      end
      if (waiting != 0)
        #50.0;
    end
    for (int k = 0; k < 4; k++)
      if (waiting[k])
        lsi_checker::fail($sformatf("lane %0d: delay change to %0d characters not covered after %0.0f ns, BANK_STATUS %08h, BANK_DELAY %0d",
                                    4 * link + k, programmed[4 * link + k], limit_ns, status[k], lag[k]));
  endtask

  // Every character of the changes has reached the pins as fill.
  task automatic fill_settled(int link);
    for (int k = 0; k < 4; k++) begin
      int lane;
      lane = 4 * link + k;
      if (lsi_checker::enabled[lane] && lsi_checker::fill_owed[lane] + lsi_checker::half_owed[lane] != 0)
        lsi_checker::fail($sformatf("lane %0d: %0d characters of its delay changes never reached the pins as fill", lane,
                                    lsi_checker::fill_owed[lane] + lsi_checker::half_owed[lane]));
      lsi_checker::fill_owed[lane] = 0;
      lsi_checker::half_owed[lane] = 0;
    end
  endtask

  // Time for a change to complete: the read side reaching its gap, the fill
  // that it needs, and the register path.
  function automatic real change_limit_ns(int link, logic [3:0] mask, int delays [0:3]);
    real most;
    most = 0.0;
    for (int k = 0; k < 4; k++) begin
      int lane;
      int from;
      int to;
      real limit;
      lane = 4 * link + k;
      if (mask[k]) begin
        from = bank_slots(lane, programmed[lane]);
        to = bank_slots(lane, delays[k]);
        limit = real'(from + to) * slot_ns(lane) + 4.0 * block_ns(lane) + 3000.0;
        if (to < from)
          limit += real'((from - to) / removable(lane, delays[k]) + 1) * block_ns(lane);
        if (limit > most)
          most = limit;
      end
    end
    return most;
  endfunction

  // DP lanes whose change moves E by an odd amount
  function automatic logic [3:0] odd_changes(int link, logic [3:0] mask, int delays [0:3]);
    logic [3:0] odd;
    odd = '0;
    for (int k = 0; k < 4; k++)
      odd[k] = mask[k] && !lane_cfg[4 * link + k].frl && (delays[k] - programmed[4 * link + k]) % 2 != 0;
    return odd;
  endfunction

  // The half-slot part of an odd DP change is in force from the super-block
  // that its HALF carries, the reference count plus 3 when it was sent. The
  // count is read after the DELAY_k write, by when the HALF has gone out, and
  // the bound adds one super-block for the status path, as schedule does.
  // +half_ignored judges the pairs from covered alone, which must fail.
  task automatic half_settle(int link, logic [3:0] odd);
    logic [31:0] value;
    int reference;
    int blocks;
    int first;
    reference = 4 * link;
    while (!lsi_checker::enabled[reference])
      reference++;
    apb_read(lane_reg(reference, SB_COUNT), value);
    blocks = sb_length(lane_cfg[reference]);
    first = (lsi_checker::rx_block_now[reference] / blocks + 4) * blocks;
    if ($test$plusargs("half_ignored"))
      first = 0;
    for (int k = 0; k < 4; k++)
      if (odd[k])
        lsi_checker::settle_block[4 * link + k] = first;
  endtask

  // the pins have passed the HALF's super-block on every odd lane
  task automatic half_reached(int link, logic [3:0] odd);
    real limit;
    real start;
    logic [3:0] waiting;
    limit = 6.0 * real'(sb_length(lane_cfg[4 * link])) * block_ns(4 * link) + pin_latency_ns(4 * link);
    start = $realtime;
    waiting = odd;
    while (waiting != 0 && $realtime < start + limit) begin
      for (int k = 0; k < 4; k++)
        if (lsi_checker::confirmed[4 * link + k] && lsi_checker::block[4 * link + k] > lsi_checker::settle_block[4 * link + k])
          waiting[k] = 0;
      if (waiting != 0)
        #100.0;
    end
    for (int k = 0; k < 4; k++) begin
      if (waiting[k])
        lsi_checker::fail($sformatf("lane %0d: block %0d of the half-slot change not at the pins after %0.0f ns", 4 * link + k,
                                    lsi_checker::settle_block[4 * link + k], limit));
      else if (odd[k])
        lsi_checker::note($sformatf("lane %0d: pairs judged from block %0d, the HALF's super-block", 4 * link + k,
                                    lsi_checker::settle_block[4 * link + k]));
    end
  endtask

  // one change of the delays, checked until every lane shows it, the half
  // slot of an odd DP change included
  task automatic fill_step(int link, logic [3:0] mask, int delays [0:3]);
    real limit;
    logic [3:0] odd;
    limit = change_limit_ns(link, mask, delays);
    odd = odd_changes(link, mask, delays);
    delays_to(link, mask, delays, 0);
    if (odd != 0)
      half_settle(link, odd);
    delays_covered_poll(link, mask, limit);
    if (odd != 0)
      half_reached(link, odd);
    link_window(link, 8);
    fill_settled(link);
  endtask

  // parity recomputed on every codeword, and checked by the sink from then on;
  // +parity_mode=0 passes the source's bad parity to show the sink's check
  task automatic parity_recomputed(int link);
    int mode;
    mode = 1;
    void'($value$plusargs("parity_mode=%d", mode));
    impair(link, 4'hF, 32'(mode), command_ahead(link));
    impair_settled(link, 4'hF, 20.0 * block_ns(4 * link) + real'(max_delay(link)) * char_time_ns(lsi_checker::rate[4 * link]));
    for (int k = 0; k < 4; k++)
      lsi_checker::parity_check[4 * link + k] = 1;
  endtask

  task automatic fill_links_up(int rate0, int rate1);
    int rates [0:1];
    rates[0] = rate0;
    rates[1] = rate1;
    bad_parity = 1;
    for (int link = 0; link < 2; link++) begin
      random_leads(link, 4, rate_is_frl(rates[link]));
      for (int k = 0; k < 4; k++)
        programmed[4 * link + k] = lsi_checker::delay_chars[4 * link + k];
      link_up(link, rates[link], 0, 0, 0, 1, 0);
    end
    fork
      link_ready(0, 1);
      link_ready(1, 1);
    join
    fork
      delays_covered(0);
      delays_covered(1);
    join
    for (int link = 0; link < 2; link++)
      if (rate_is_frl(rates[link]))
        parity_recomputed(link);
    fork
      link_window(0, 6);
      link_window(1, 6);
    join
  endtask

  task automatic fill_report(int link);
    for (int k = 0; k < 4; k++)
      if (lsi_checker::parity_check[4 * link + k])
        lsi_checker::note($sformatf("lane %0d: %0d codewords checked by the sink", 4 * link + k,
                                    lsi_checker::codewords_checked[4 * link + k]));
    link_errors_clean(link);
  endtask

  // lanes 1 to 3 of a link raised by one step each, then cut back
  task automatic fill_round(int link, int round, int steps [0:2], int step_slots);
    int base [0:3];
    int delays [0:3];
    int unit;
    unit = lane_cfg[4 * link].frl ? 1 : 2;
    for (int k = 0; k < 4; k++)
      base[k] = programmed[4 * link + k];
    delays = base;
    for (int k = 1; k < 4; k++)
      delays[k] = base[k] + unit * steps[(k - 1 + round) % 3];
    if (step_slots > 0 && !lane_cfg[4 * link].frl)
      delays[2] = base[2] + unit * step_slots;
    fill_step(link, 4'b1110, delays);
    fill_step(link, 4'b1110, base);
  endtask

  task automatic set_delays(int link, int d0, int d1, int d2, int d3);
    lsi_checker::delay_chars[4 * link] = d0;
    lsi_checker::delay_chars[4 * link + 1] = d1;
    lsi_checker::delay_chars[4 * link + 2] = d2;
    lsi_checker::delay_chars[4 * link + 3] = d3;
  endtask

  // Lane 0 of a link, started at 3 slots, cut to 2 and then to 1, all three
  // served from the stage-3 slot and its history. Each cut removes one fill
  // slot, so each delay is held only until lane 0's pairs have been checked
  // on two blocks. The sink checks every block whole throughout.
  task automatic low_steps(int link);
    int delays [0:3];
    int checks;
    real limit;
    for (int k = 0; k < 4; k++)
      delays[k] = programmed[4 * link + k];
    for (int low = 2; low >= 1; low--) begin
      delays[0] = low;
      limit = change_limit_ns(link, 4'b0001, delays);
      delays_to(link, 4'b0001, delays, 0);
      delays_covered_poll(link, 4'b0001, limit);
      checks = lsi_checker::lane_skew_checks[4 * link];
      #(pin_latency_ns(4 * link) + 2.0 * block_ns(4 * link));
      if (lsi_checker::lane_skew_checks[4 * link] - checks < 3)
        lsi_checker::fail($sformatf("lane %0d: %0d pairwise skew checks at %0d slots", 4 * link,
                                    lsi_checker::lane_skew_checks[4 * link] - checks, low));
    end
    fill_settled(link);
  endtask

  // Raises and cuts of 1, 2 and 37 slots, each lane taking each step once, or
  // with +slots=N one raise and cut of N slots from about 2,000 slots, so that
  // a covered that rose before the pins show the delay is seen. FRL at 12 Gb/s
  // with parity recomputed on link 0, where lane 0 then steps from 3 slots
  // down to 1; DP at 8.1 Gb/s on link 1 with the half-slot shift off on lanes
  // 5 and 7 (even delays) and on for lane 6.
  task automatic test_fill_change();
    int step_slots;
    int steps [0:2];
    int rounds;
    step_slots = 0;
    void'($value$plusargs("slots=%d", step_slots));
    steps = '{1, 2, 37};
    rounds = 3;
    sb_frl = 1;
    sb_dp = 2;
    dp_block = 16;
    gap_fill = '{3, 3};
    if (step_slots > 0) begin
      steps = '{step_slots, 0, 0};
      rounds = 1;
      gap_fill = '{60, 60};
      gap_fill_extra = '{0, 0};
    end
    set_delays(0, 3, 30, 40, 50);
    set_delays(1, 40, 40, 41, 44);
    if (step_slots > 0) begin
      set_delays(0, 30, 2000, 40, 50);
      set_delays(1, 40, 4000, 4001, 44);
    end
    fill_links_up(RATE_FRL12, RATE_DP810);
    for (int round = 0; round < rounds; round++)
      fork
        fill_round(0, round, steps, step_slots);
        fill_round(1, round, steps, step_slots);
      join
    if (step_slots == 0)
      low_steps(0);
    fill_report(0);
    fill_report(1);
  endtask

  // Cuts that end at bank delays 0 to 3, served from the stage-3 slot and its
  // history; the second cuts remove one slot each
  task automatic test_fill_low();
    int delays [0:3];
    int dp_first [0:3];
    int dp_second [0:3];
    sb_frl = 1;
    sb_dp = 2;
    dp_block = 16;
    gap_fill = '{1, 2};
    gap_fill_extra = '{1, 0};
    set_delays(0, 10, 12, 14, 16);
    set_delays(1, 20, 24, 27, 30);
    fill_links_up(RATE_FRL12, RATE_DP810);
    dp_first = '{20, 2, 7, 6};
    dp_second = '{20, 0, 5, 4};
    fork
      begin
        delays = '{10, 1, 2, 3};
        fill_step(0, 4'b1110, delays);
        delays = '{10, 0, 1, 2};
        fill_step(0, 4'b1110, delays);
      end
      begin
        fill_step(1, 4'b1110, dp_first);
        fill_step(1, 4'b1110, dp_second);
      end
    join
    fill_report(0);
    fill_report(1);
  endtask

  // Raises whose decision falls while the read side's slot is still in the
  // SRAM: lag 101 to 201, an odd raise, and a raise from the bypass into the
  // SRAM, then back
  task automatic test_fill_sram();
    int base [0:1][0:3];
    int raised [0:1][0:3];
    sb_frl = 1;
    sb_dp = 2;
    dp_block = 16;
    gap_fill = '{8, 4};
    set_delays(0, 101, 101, 150, 4);
    set_delays(1, 202, 202, 203, 8);
    fill_links_up(RATE_FRL12, RATE_DP810);
    base = '{'{101, 101, 150, 4}, '{202, 202, 203, 8}};
    raised = '{'{101, 201, 251, 104}, '{202, 402, 403, 208}};
    fork
      begin
        fill_step(0, 4'b1110, raised[0]);
        fill_step(0, 4'b1110, base[0]);
      end
      begin
        fill_step(1, 4'b1110, raised[1]);
        fill_step(1, 4'b1110, base[1]);
      end
    join
    fill_report(0);
    fill_report(1);
  endtask

  // A restart drops the bank delay to 0 at once, so that it does not move
  // the launch measurement.
  task automatic restart_at_top(int link);
    logic [31:0] status_first;
    logic [31:0] status_last;
    logic [31:0] value;
    apb_read(link_reg(link, LINK_STATUS), status_first);
    lsi_checker::set_strict(link, 0);
    for (int k = 0; k < 4; k++)
      lsi_checker::restart_lane(4 * link + k);
    if ($test$plusargs("restart_kept"))
      apb_write(link_reg(link, LINK_CTRL), {24'd0, 4'hF, 4'b0011});
    else
      link_enable(link, 1, 4'hF, 1);
    for (int k = 0; k < 4; k++) begin
      apb_read(bank_reg(4 * link + k, BANK_DELAY), value);
      if (value[12:0] != 0)
        lsi_checker::fail($sformatf("lane %0d: BANK_DELAY %0d slots right after a restart of link %0d, expected 0", 4 * link + k,
                                    value[12:0], link));
    end
    link_restarted(link);
    apb_read(link_reg(link, LINK_STATUS), status_last);
    if (status_last[31:24] != status_first[31:24] || !status_last[9])
      lsi_checker::fail($sformatf("link %0d: LINK_STATUS %08h after a restart from DELAY %0d, %08h before", link, status_last,
                                  max_delay(link), status_first));
    else
      lsi_checker::note($sformatf("link %0d restarted from DELAY %0d without a failed start, LINK_STATUS %08h", link,
                                  max_delay(link), status_last));
  endtask

  // A lane raised in traffic to the top of the bank, then a link restart:
  // FRL lane 1 at DELAY 4,096 and DP lane 5 at 8,192 (4,096 slots)
  task automatic test_fill_restart();
    int top [0:1][0:3];
    sb_frl = 1;
    sb_dp = 2;
    dp_block = 16;
    gap_fill = '{2, 2};
    set_delays(0, 20, 24, 30, 26);
    set_delays(1, 40, 44, 41, 50);
    fill_links_up(RATE_FRL12, RATE_DP810);
    top = '{'{20, 4096, 30, 26}, '{40, 8192, 41, 50}};
    fork
      begin
        fill_step(0, 4'b0010, top[0]);
        restart_at_top(0);
      end
      begin
        fill_step(1, 4'b0010, top[1]);
        restart_at_top(1);
      end
    join
    fill_report(0);
    fill_report(1);
  endtask

  // A cut that must wait: BANK_STATUS shows fill_wait alone and the lag and
  // the pins keep the old delay.
  task automatic cut_waits(int lane, int kept_chars, real span_ns);
    logic [31:0] status;
    int lag;
    real deadline;
    int polls;
    deadline = $realtime + span_ns;
    polls = 0;
    while ($realtime < deadline) begin
      bank_state(lane, status, lag);
      polls++;
      if (!status[FILL_WAIT] || status[PENDING] || lag != bank_slots(lane, kept_chars)) begin
        lsi_checker::fail($sformatf("lane %0d: BANK_STATUS %08h and BANK_DELAY %0d while a cut waits for a whole fill slot, expected fill_wait alone and %0d slots",
                                    lane, status, lag, bank_slots(lane, kept_chars)));
        break;
      end
      #100.0;
    end
    lsi_checker::note($sformatf("lane %0d: cut kept waiting over %0d polls in %0.0f ns", lane, polls, span_ns));
  endtask

  // DP at 8.1 Gb/s with one fill slot per gap on link 0 and two on link 1
  // (+gap_slots=N sets link 0's). With the half-slot shift on, a one-slot gap
  // reaches the bank as [x, F] and [F, M], so a cut finds no whole fill slot
  // and waits, while a raise uses [F, M]. Two fill slots leave one whole.
  task automatic test_fill_gaps();
    int cut [0:1][0:3];
    int back [0:3];
    int one;
    one = 1;
    void'($value$plusargs("gap_slots=%d", one));
    sb_frl = 1;
    sb_dp = 2;
    dp_block = 16;
    gap_fill = '{one, 2};
    gap_fill_extra = '{0, 0};
    set_delays(0, 41, 61, 45, 50);
    set_delays(1, 41, 61, 45, 50);
    fill_links_up(RATE_DP810, RATE_DP810);
    cut = '{'{41, 41, 65, 40}, '{41, 41, 65, 30}};
    back = '{41, 61, 65, 40};
    fork
      begin
        // +wait_covered expects the cut to complete, which must time out
        if ($test$plusargs("wait_covered"))
          fill_step(0, 4'b0010, cut[0]);
        delays_to(0, 4'b0010, cut[0], 1);
        fill_step(0, 4'b1100, cut[0]);
        cut_waits(1, 61, 40.0 * block_ns(1));
        link_window(0, 8);
        delays_to(0, 4'b0010, back, 1);
        delays_covered_poll(0, 4'b0010, 2000.0);
        link_window(0, 8);
      end
      fill_step(1, 4'b1110, cut[1]);
    join
    fill_report(0);
    fill_report(1);
  endtask

  // DP at 8.1 Gb/s with 99-slot blocks and 4 blocks a super-block, E changed
  // by odd amounts: the bank takes the whole slots and HALF the half slot at
  // a later super-block, and every pair is judged from both. Link 0 starts
  // with the shift off (E 100 to 103, 101 and 97), link 1 with it on (E 101
  // to 104, 100 and 98), and then every lane goes back.
  task automatic test_fill_odd();
    int odd [0:1][0:3];
    int base [0:1][0:3];
    sb_dp = 4;
    dp_block = 99;
    gap_fill = '{3, 3};
    gap_fill_extra = '{0, 0};
    set_delays(0, 100, 100, 100, 100);
    set_delays(1, 101, 101, 101, 101);
    fill_links_up(RATE_DP810, RATE_DP810);
    base = '{'{100, 100, 100, 100}, '{101, 101, 101, 101}};
    odd = '{'{100, 103, 101, 97}, '{101, 104, 100, 98}};
    fork
      begin
        fill_step(0, 4'b1110, odd[0]);
        fill_step(0, 4'b1110, base[0]);
      end
      begin
        fill_step(1, 4'b1110, odd[1]);
        fill_step(1, 4'b1110, base[1]);
      end
    join
    fill_report(0);
    fill_report(1);
  endtask

  // A DP cut from E 400 to 299 on 99-slot blocks. Its own HALF turns the
  // shift on partway, after which a gap of one fill slot holds no whole fill
  // slot, so on link 0 the cut stops short of 149 slots with fill_wait alone
  // and the pins keep the bank delay reached plus the half slot. Going back
  // to 400 then completes. Link 1 has two fill slots a gap, where the same
  // cut completes. +gap_slots=N sets link 0's gap.
  task automatic test_fill_stall();
    int cut [0:3];
    int back [0:3];
    logic [31:0] status;
    int lag;
    int one;
    int target;
    real super_block;
    one = 1;
    void'($value$plusargs("gap_slots=%d", one));
    sb_dp = 4;
    dp_block = 99;
    gap_fill = '{one, 2};
    gap_fill_extra = '{0, 0};
    set_delays(0, 400, 400, 400, 400);
    set_delays(1, 400, 400, 400, 400);
    fill_links_up(RATE_DP810, RATE_DP810);
    cut = '{400, 299, 400, 400};
    back = '{400, 400, 400, 400};
    target = bank_slots(1, 299);
    super_block = real'(sb_length(lane_cfg[0])) * block_ns(0);
    fork
      begin
        delays_to(0, 4'b0010, cut, 0);
        half_settle(0, 4'b0010);
        half_reached(0, 4'b0010);
        bank_state(1, status, lag);
        if (lag <= target || lag >= bank_slots(1, 400))
          lsi_checker::fail($sformatf("lane 1: BANK_DELAY %0d slots once the shift is on, expected the cut to stop between %0d and %0d",
                                      lag, target, bank_slots(1, 400)));
        else
          lsi_checker::note($sformatf("lane 1: the cut to %0d slots stopped at %0d slots", target, lag));
        cut_waits(1, 2 * lag, 4.0 * super_block);

        // the pins keep the delay reached, moved by fill alone
        programmed[1] = 2 * lag + 1;
        lsi_checker::delay_chars[1] = programmed[1];
        lsi_checker::settle_until[1] = $realtime + pin_latency_ns(1);
        link_window(0, 8);
        if (lsi_checker::fill_owed[1] != 2 * (target - lag) || lsi_checker::half_owed[1] != 0)
          lsi_checker::fail($sformatf("lane 1: %0d characters of bank fill and %0d of the half slot still owed at BANK_DELAY %0d, expected %0d and 0",
                                      lsi_checker::fill_owed[1], lsi_checker::half_owed[1], lag, 2 * (target - lag)));
        lsi_checker::fill_owed[1] = 0;
        lsi_checker::half_owed[1] = 0;
        fill_step(0, 4'b0010, back);
      end
      begin
        fill_step(1, 4'b0010, cut);
        fill_step(1, 4'b0010, back);
      end
    join
    fill_report(0);
    fill_report(1);
  endtask

  // Delay changes on banks that the link does not flush. Link 0 runs lane 3
  // alone at 600 characters, then takes lanes 0 to 2 instead. The restart
  // flushes lane 3's bank too, so none of its blocks drain, and once the
  // link runs again lane 3 is cut from 600 to 0 outside the mask, which
  // moves only fill. Link 1 is disabled, and its delays are raised and cut
  // while idle.
  task automatic test_fill_idle();
    logic [31:0] value;
    int seen;
    int drained;
    int cut [0:3];
    int idle [0:3];
    int zero [0:3];
    real limit;
    sb_frl = 1;
    gap_fill = '{2, 2};
    gap_fill_extra = '{0, 0};
    bad_parity = 1;
    set_delays(0, 20, 24, 30, 600);
    set_delays(1, 20, 24, 30, 26);
    for (int link = 0; link < 2; link++) begin
      random_leads(link, 4, 1);
      for (int k = 0; k < 4; k++)
        programmed[4 * link + k] = lsi_checker::delay_chars[4 * link + k];
    end

    // link 0 with lane 3 alone, which has no pair to check
    for (int k = 0; k < 4; k++)
      rx_restart[k] = 1;
    link_program(0, RATE_FRL12, 0, 4'hF);
    #20.0;
    for (int k = 0; k < 4; k++)
      rx_restart[k] = 0;
    link_clocks(0, RATE_FRL12, 0, 0, 2.0 * word_period_ns(RATE_FRL12));
    for (int k = 0; k < 3; k++)
      lsi_checker::enabled[k] = 0;
    link_enable(0, 1, 4'b1000, 0);
    lsi_checker::check_skew[0] = 0;
    link_up(1, RATE_FRL12, 0, 0, 0, 1, 0);
    fork
      link_ready(0, 1);
      link_ready(1, 1);
    join
    fork
      delays_covered(0);
      delays_covered(1);
    join
    fork
      link_window(0, 6);
      link_window(1, 6);
    join

    fork
      begin
        // lane 3 leaves the mask with its bank full, which the restart flushes
        // and cuts as a restart cuts every lane
        lsi_checker::set_strict(0, 0);
        seen = lsi_checker::blocks_seen[3];
        for (int k = 0; k < 4; k++)
          lsi_checker::enabled[k] = k < 3;
        link_enable(0, 1, 4'b0111, 0);
        apb_read(bank_reg(3, BANK_DELAY), value);
        if (value[12:0] != 0)
          lsi_checker::fail($sformatf("lane 3: BANK_DELAY %0d slots right after it left the lane mask, expected 0", value[12:0]));
        link_ready(0, 1);
        cut = '{20, 24, 30, 0};
        limit = change_limit_ns(0, 4'b1000, cut);
        delays_to(0, 4'b1000, cut, 0);
        delays_covered_poll(0, 4'b1000, limit);
        #(pin_latency_ns(3));
        drained = lsi_checker::blocks_seen[3] - seen;
        if (drained > 1)
          lsi_checker::fail($sformatf("lane 3: %0d blocks at the pins after it left the lane mask with %0d slots in its bank, at most 1 expected",
                                      drained, bank_slots(3, 600)));
        else
          lsi_checker::note($sformatf("lane 3: %0d blocks at the pins after it left the lane mask, its bank flushed", drained));
        lsi_checker::fill_owed[3] = 0;
        delays_covered(0);
        link_window(0, 8);
        fill_settled(0);
      end
      begin
        // link 1 idle: one flush at its HOLD, then the bank follows DELAY_k
        lsi_checker::set_strict(1, 0);
        apb_write(link_reg(1, LINK_CTRL), {24'd0, 4'hF, 4'b0010});
        #(2.0 * block_ns(4));
        apb_read(link_reg(1, LINK_STATUS), value);
        if (value[2:0] != 3'd0)
          lsi_checker::fail($sformatf("link 1: LINK_STATUS %08h after it was disabled, expected the idle state", value));
        for (int k = 4; k < 8; k++)
          lsi_checker::enabled[k] = 0;
        idle = '{300, 0, 1, 26};
        limit = change_limit_ns(1, 4'b0111, idle);
        delays_to(1, 4'b0111, idle, 0);
        delays_covered_poll(1, 4'b0111, limit);
        zero = '{0, 0, 1, 26};
        limit = change_limit_ns(1, 4'b0001, zero);
        delays_to(1, 4'b0001, zero, 0);
        delays_covered_poll(1, 4'b0001, limit);
        fill_settled(1);
      end
    join
    fill_report(0);
  endtask

  // Old stream at the pins. A restart cuts the stream of every lane of the
  // link, so from the restart on its pins carry the launch FIFO, the return
  // path and the rest of the block that the read side stood in, and then
  // fill. The sink counts the words that are not fill at any bit position.
  function automatic int words_after_hold(int lane);
    int slot_bits;
    slot_bits = lane_cfg[lane].frl ? 18 : 20;
    return 32 + (int'(lane_cfg[lane].block_len) * slot_bits + 19) / 20;
  endfunction

  // the lane of a link that a restart takes out of the mask: one with a
  // non-zero bit offset, the reference lane last
  task automatic shifted_lane(int link, output int lane);
    logic [31:0] value;
    lane = -1;
    for (int k = 3; k >= 0 && lane < 0; k--) begin
      apb_read(link_reg(link, TRIM_0 + 12'(4 * k)), value);
      if (value[4:0] != 0)
        lane = 4 * link + k;
    end
    if (lane < 0)
      lsi_checker::fail($sformatf("link %0d: no lane with a non-zero bit offset to take out of the mask", link));
  endtask

  // Waits for the restart to show in LINK_STATUS and then for ARM or later,
  // or for the limit. New data leaves the pins no sooner than two
  // super-blocks after ARM.
  task automatic link_armed(int link, real limit_ns);
    logic [31:0] status;
    real deadline;
    deadline = $realtime + 1000.0;
    do
      apb_read(link_reg(link, LINK_STATUS), status);
    while (status[2:0] == 3'(STATE_RUN) && $realtime < deadline);
    deadline = $realtime + limit_ns;
    do
      apb_read(link_reg(link, LINK_STATUS), status);
    while (status[2:0] < 3'(STATE_GO) && $realtime < deadline);
  endtask

  // A restart takes one lane with a non-zero bit offset and a bank delay of
  // 2,000 slots or more out of the lane mask. From the restart on, its pins
  // may carry no more of its old stream than the lane that stays and carries
  // most until ARM, plus the whole-slot trim reserve of 4 slots (4 words), by
  // which the lanes' reads differ. With stopped, its tx_clk stops before the
  // restart and runs again once the link is armed, so its bank sees no slot
  // while the flush is set. +leave_kept writes LINK_CTRL with the lane still
  // in the mask.
  task automatic leave_mask(int link, bit stopped);
    logic [31:0] value;
    logic [3:0] mask;
    int lane;
    int words_before [0:3];
    int words;
    int most;
    int most_lane;
    real limit;
    shifted_lane(link, lane);
    if (lane < 0)
      return;
    mask = 4'hF;
    if (!$test$plusargs("leave_kept"))
      mask[lane % 4] = 0;
    limit = 20000.0 + 80.0 * real'(sb_length(lane_cfg[4 * link])) * block_ns(4 * link);
    lsi_checker::set_strict(link, 0);
    for (int k = 0; k < 4; k++) begin
      lsi_checker::restart_lane(4 * link + k);
      words_before[k] = lsi_checker::stream_words[4 * link + k];
    end
    if (stopped) begin
      @(posedge tx_clk[lane]);
      tx_run[lane] = 0;
      #(40.0 * core_period);
    end
    lsi_checker::enabled[lane] = mask[lane % 4];
    if (mask == 4'hF)
      apb_write(link_reg(link, LINK_CTRL), {24'd0, 4'hF, 4'b0011});
    else
      link_enable(link, 1, mask, 0);
    apb_read(bank_reg(lane, BANK_DELAY), value);
    if (value[12:0] != 0)
      lsi_checker::fail($sformatf("lane %0d: BANK_DELAY %0d slots right after a restart of link %0d that took it out of the lane mask, expected 0",
                                  lane, value[12:0], link));
    link_armed(link, limit);
    most = -1;
    most_lane = -1;
    for (int k = 0; k < 4; k++) begin
      if (mask[k] && 4 * link + k != lane) begin
        words = lsi_checker::stream_words[4 * link + k] - words_before[k];
        if (words > most) begin
          most = words;
          most_lane = 4 * link + k;
        end
      end
    end
    if (stopped)
      tx_run[lane] = 1;
    link_ready(link, 1);
    #(real'(bank_slots(lane, programmed[lane])) * slot_ns(lane) + pin_latency_ns(lane));
    words = lsi_checker::stream_words[lane] - words_before[lane % 4];
    if (stopped)
      lsi_checker::note($sformatf("lane %0d: %0d words of its old stream at the Tx pins after it left the lane mask with tx_clk stopped, lane %0d %0d words until ARM",
                                  lane, words, most_lane, most));
    else
      lsi_checker::note($sformatf("lane %0d: %0d words of its old stream at the Tx pins after it left the lane mask, lane %0d %0d words until ARM",
                                  lane, words, most_lane, most));
    if (words > most + 4)
      lsi_checker::fail($sformatf("lane %0d: %0d words of its old stream at the Tx pins after a restart took it out of the lane mask, %0d on lane %0d that stays",
                                  lane, words, most, most_lane));
    for (int k = 0; k < 4; k++)
      lsi_checker::restart_lane(4 * link + k);
    delays_covered(link);
    link_window(link, 8);
  endtask

  // FRL at 12 Gb/s with parity recomputed on link 0 and DP on link 1, every
  // bank delay 2,000 slots or more. Super-blocks of 4 and 8 blocks keep the
  // new data of a link start well after ARM.
  task automatic flush_links_up(int dp_rate);
    sb_frl = 4;
    sb_dp = 8;
    gap_fill = '{2, 2};
    set_delays(0, 2000, 2003, 2010, 2006);
    set_delays(1, 4000, 4006, 4020, 4012);
    fill_links_up(RATE_FRL12, dp_rate);
  endtask

  // one lane of each link taken out of the mask by a restart, DP at 8.1 Gb/s
  task automatic leave_links(bit stopped);
    flush_links_up(RATE_DP810);
    fork
      leave_mask(0, stopped);
      leave_mask(1, stopped);
    join
    fill_report(0);
    fill_report(1);
  endtask

  // A link disable sets the flush for one cycle, with or without a slot at
  // the bank. After it no lane may carry more than the launch FIFO, the
  // return path and the rest of one block, over the time that its bank
  // delay would take to drain. +disable_kept writes LINK_CTRL with the link
  // still enabled.
  task automatic disable_link(int link);
    int words_before [0:3];
    int words;
    int bound;
    real drain;
    lsi_checker::set_strict(link, 0);
    drain = 0.0;
    for (int k = 0; k < 4; k++) begin
      int lane;
      lane = 4 * link + k;
      words_before[k] = lsi_checker::stream_words[lane];
      if (real'(bank_slots(lane, programmed[lane])) * slot_ns(lane) > drain)
        drain = real'(bank_slots(lane, programmed[lane])) * slot_ns(lane);
    end
    apb_write(link_reg(link, LINK_CTRL), {24'd0, 4'hF, 3'b001, 1'($test$plusargs("disable_kept"))});
    #(drain + pin_latency_ns(4 * link));
    for (int k = 0; k < 4; k++) begin
      int lane;
      lane = 4 * link + k;
      words = lsi_checker::stream_words[lane] - words_before[k];
      bound = words_after_hold(lane);
      lsi_checker::note($sformatf("lane %0d: %0d words of its old stream at the Tx pins after link %0d was disabled at %s",
                                  lane, words, link, rate_name(lsi_checker::rate[lane])));
      if (words > bound)
        lsi_checker::fail($sformatf("lane %0d: %0d words of its old stream at the Tx pins after link %0d was disabled, at most %0d",
                                    lane, words, link, bound));
    end
  endtask

  // both links disabled, DP at 1.62 Gb/s
  task automatic test_flush_disable();
    flush_links_up(RATE_DP162);
    fork
      disable_link(0);
      disable_link(1);
    join
  endtask

  task automatic test_flush_leave();
    leave_links(0);
  endtask

  task automatic test_flush_stopped();
    leave_links(1);
  endtask

  // moved SR and SB markers: the scrambler restarts at the moved SR, so the
  // sink sees intact data
  task automatic test_marker_move();
    sb_frl = 1;
    sb_dp = 2;
    dp_block = 16;
    bad_parity = 0;
    random_delays(0, 20);
    random_delays(1, 20);
    random_leads(0, 4, 1);
    random_leads(1, 4, 0);
    link_up(0, RATE_FRL12, 0, 0, 0, 1, 0);
    link_up(1, RATE_DP540, 0, 0, 0, 1, 0);
    link_ready(0, 1);
    link_ready(1, 1);
    data_only();
    fork
      link_window(0, 8);
      link_window(1, 8);
    join
    impair(0, 4'hF, 32'h0000_050D, command_ahead(0));
    impair(1, 4'hF, 32'h0000_030C, command_ahead(1));
    fork
      impair_settled(0, 4'hF, 20.0 * block_ns(0));
      impair_settled(1, 4'hF, 60.0 * block_ns(4));
    join
    fork
      link_window(0, 16);
      link_window(1, 32);
    join
    impair(0, 4'hF, 32'h0000_2805, command_ahead(0));
    impair(1, 4'b0110, 32'h0000_0D04, command_ahead(1));
    fork
      impair_settled(0, 4'hF, 20.0 * block_ns(0));
      impair_settled(1, 4'b0110, 60.0 * block_ns(4));
    join
    fork
      link_window(0, 16);
      link_window(1, 32);
    join
    link_errors_clean(0);
    link_errors_clean(1);
  endtask

  // parity passed, recomputed and corrupted as programmed, on the
  // descrambled stream; the source sends some codewords with bad parity
  task automatic test_parity();
    sb_frl = 1;
    bad_parity = 1;
    random_delays(0, 20);
    random_delays(1, 20);
    random_leads(0, 4, 1);
    random_leads(1, 4, 1);
    link_up(0, RATE_FRL12, 0, 0, 0, 1, 0);
    link_up(1, RATE_FRL10, 0, 0, 0, 1, 0);
    link_ready(0, 1);
    link_ready(1, 1);
    data_only();
    fork
      link_window(0, 8);
      link_window(1, 8);
    join
    impair(0, 4'hF, 32'h0000_0001, command_ahead(0));
    impair(1, 4'hF, 32'h5AA5_0002, command_ahead(1));
    fork
      impair_settled(0, 4'hF, 20.0 * block_ns(0));
      impair_settled(1, 4'hF, 20.0 * block_ns(4));
    join
    fork
      link_window(0, 12);
      link_window(1, 12);
    join
    impair(0, 4'b0110, 32'h00C3_0002, command_ahead(0));
    impair(1, 4'hF, 32'h0000_0000, command_ahead(1));
    fork
      impair_settled(0, 4'b0110, 20.0 * block_ns(0));
      impair_settled(1, 4'hF, 20.0 * block_ns(4));
    join
    fork
      link_window(0, 12);
      link_window(1, 12);
    join
    link_errors_clean(0);
    link_errors_clean(1);
  endtask

  // generator with the links at different rates, and link 1 through a rate change
  task automatic test_gen_rates();
    sb_frl = 1;
    random_delays(0, 30);
    random_delays(1, 30);
    gen_stall = 30;
    link_up(0, RATE_FRL12, 1, 0, 0, 1, 0);
    link_up(1, RATE_FRL6, 1, 0, 0, 1, 0);
    link_ready(0, 1);
    link_ready(1, 1);
    fork
      link_window(0, 12);
      link_window(1, 6);
    join

    // a generator stall between blocks on link 0, shorter than the buffer level
    gen_hold = 2'b01;
    #(16.0 * char_time_ns(RATE_FRL12));
    gen_hold = 2'b00;
    fork
      link_window(0, 8);
      link_window(1, 4);
    join

    // link 1 stops and comes back at 8 Gb/s while both links are offered
    fork
      link_window(0, 16);
      begin
        lsi_checker::set_strict(1, 0);
        for (int k = 4; k < 8; k++)
          tx_run[k] = 0;
        #300.0;
        for (int k = 4; k < 8; k++) begin
          lsi_checker::rate[k] = RATE_FRL8;
          lsi_checker::restart_lane(k);
          tx_period[k] = word_period_ns(RATE_FRL8);
          tx_start[k] = random_ns(5.0);
        end
        for (int k = 4; k < 8; k++)
          tx_run[k] = 1;
      end
    join
    link_ready(1, 1);
    fork
      link_window(0, 8);
      link_window(1, 6);
    join
    generator_tx_stopped(0);
  endtask

  // training rate change with stopped clocks and no software action
  task automatic test_rate_change();
    logic [31:0] value;
    sb_frl = 1;
    sb_dp = 1;
    random_delays(0, 20);
    random_delays(1, 20);
    random_leads(0, 3, 1);
    random_leads(1, 3, 0);
    link_up(0, RATE_FRL12, 0, 0, 0, 1, 0);
    link_up(1, RATE_DP540, 0, 0, 0, 1, 0);
    link_ready(0, 1);
    link_ready(1, 1);
    fork
      link_window(0, 8);
      link_window(1, 8);
    join

    // link 0 to 10 Gb/s while link 1 is checked
    fork
      link_window(1, 20);
      begin
        lsi_checker::set_strict(0, 0);
        link_clocks_stop(0);
        #(500.0 + random_ns(200.0));
        for (int k = 0; k < 4; k++)
          lsi_checker::restart_lane(k);
        link_clocks(0, RATE_FRL10, 0, 0, 4.0);
      end
    join
    link_ready(0, 1);
    link_window(0, 8);

    // back to 12 Gb/s with a bad first super-block marker on lane 2
    lsi_checker::set_strict(0, 0);
    link_clocks_stop(0);
    #400.0;
    for (int k = 0; k < 4; k++)
      lsi_checker::restart_lane(k);
    marker_request[2] = ~marker_request[2];
    link_clocks(0, RATE_FRL12, 0, 0, 4.0);
    link_ready(0, 1);
    link_window(0, 8);
    apb_read(link_reg(0, LINK_STATUS), value);
    if (!value[8])
      lsi_checker::fail($sformatf("link 0: super-block counts disagree after relock, LINK_STATUS %08h", value));
    impair(0, 4'hF, 32'h00FF_0002, 3);
    impair_settled(0, 4'hF, 20.0 * block_ns(0));
    link_window(0, 6);

    // lane 1 loses lock across a command; the link restarts and every lane
    // must still agree on the impairment in force
    impair(0, 4'hF, 32'h1234_0002, 3);
    lsi_checker::set_strict(0, 0);
    error_chars[1] = 500;
    error_request[1] = ~error_request[1];
    #(600.0 * char_time_ns(RATE_FRL12));
    link_ready(0, 1);
    for (int k = 0; k < 4; k++) begin
      lsi_checker::restart_lane(k);
      lsi_checker::impair_first[k] = 0;
      lsi_checker::impair_last[k] = 32'h3FFF_FFFF;
    end
    #(4.0 * block_ns(0));
    link_window(0, 12);
    for (int k = 1; k < 4; k++)
      if (lsi_checker::impair_pending[k] != lsi_checker::impair_pending[0]
          || (!lsi_checker::impair_pending[k] && lsi_checker::impair_applied[k] != lsi_checker::impair_applied[0]))
        lsi_checker::fail($sformatf("lane %0d and lane 0 disagree on the impairment after lock was lost across it", k));
    apb_read(lane_reg(1, DROP_CNT), value);
    lsi_checker::note($sformatf("lane 1 DROP_CNT %0d, impairment %s", value[15:0],
                                lsi_checker::impair_pending[0] ? "not yet applied" : "applied"));
    apb_read(link_reg(0, LINK_STATUS), value);
    if (!value[8])
      lsi_checker::fail($sformatf("link 0: super-block counts disagree, LINK_STATUS %08h", value));

    header_errors_kept(3, 15);

    // sixteen bad headers in a window of 64 drop character lock
    lsi_checker::set_strict(0, 0);
    error_chars[3] = 300;
    error_request[3] = ~error_request[3];
    #(120.0 * char_time_ns(RATE_FRL12));
    lane_status(3, value);
    if (value[0])
      lsi_checker::fail($sformatf("lane 3 keeps character lock in a run of bad headers, LANE_STATUS %08h", value));
    tracker_slip_request();
  endtask

  // registers from APB
  task automatic apb_check_error(bit write, logic [11:0] address, logic [3:0] strobe);
    logic [31:0] rdata;
    bit error;
    @(posedge pclk);
    apb_access(write, address, 32'hFFFF_FFFF, strobe, rdata, error);
    if (!error)
      lsi_checker::fail($sformatf("%s of %03h with strobes %b completed without pslverr", write ? "write" : "read", address, strobe));
    if (!write && rdata !== 32'd0)
      lsi_checker::fail($sformatf("read of unmapped %03h returned %08h", address, rdata));
  endtask

  task automatic apb_check_rw(logic [11:0] address, logic [31:0] mask, logic [31:0] restore);
    logic [31:0] patterns [0:3];
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    for (int k = 0; k < 4; k++) begin
      apb_write(address, patterns[k]);
      apb_expect(address, patterns[k] & mask, 32'hFFFF_FFFF);
    end
    apb_write(address, restore);
  endtask

  task automatic apb_check_ro(logic [11:0] address, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] rdata;
    bit error;
    apb_expect(address, expected, mask);
    @(posedge pclk);
    apb_access(1, address, 32'hFFFF_FFFF, 4'hF, rdata, error);
    if (error)
      lsi_checker::fail($sformatf("write to read-only %03h answered with pslverr", address));
    apb_expect(address, expected, mask);
  endtask

  // transfers with no idle cycle between them; reads expect data[k]
  task automatic apb_chain(input bit write [0:7], input logic [11:0] address [0:7], input logic [31:0] data [0:7],
                           input bit lane_register);
    int cycles;
    while (apb_busy)
      @(posedge pclk);
    apb_busy = 1;
    @(posedge pclk);
    for (int k = 0; k < 8; k++) begin
      apb_psel <= 1;
      apb_penable <= 0;
      apb_pwrite <= write[k];
      apb_paddr <= address[k];
      apb_pwdata <= write[k] ? data[k] : 32'd0;
      apb_pstrb <= write[k] ? 4'hF : 4'h0;
      @(posedge pclk);
      apb_penable <= 1;
      cycles = 1;
      do begin
        @(posedge pclk);
        cycles++;
      end while (apb_pready !== 1'b1 && cycles < 4000);
      if (apb_pslverr !== 1'b0)
        lsi_checker::fail($sformatf("back-to-back %s of %03h answered with pslverr", write[k] ? "write" : "read", address[k]));
      if (!write[k] && apb_prdata !== data[k])
        lsi_checker::fail($sformatf("back-to-back read of %03h returned %08h, expected %08h", address[k], apb_prdata, data[k]));
      if (lane_register && (cycles < 5 || cycles > 6))
        lsi_checker::fail($sformatf("back-to-back transfer to %03h took %0d pclk cycles", address[k], cycles));
    end
    apb_psel <= 0;
    apb_penable <= 0;
    apb_busy = 0;
  endtask

  // tx_fclk is stopped low on a lane that is not enabled, and scan_en opens
  // its clock gate, so shift passes tx_fclk
  int scan_fclk_edges = 0;

  always @(posedge tx_fclk[0])
    scan_fclk_edges++;

  task automatic scan_opens_tx_fclk();
    int edges_start;
    tx_period[0] = word_period_ns(RATE_FRL12);
    tx_run[0] = 1;
    #(20.0 * tx_period[0]);
    edges_start = scan_fclk_edges;
    repeat (16) begin
      @(negedge tx_clk[0]);
      if (tx_fclk[0] !== 1'b0)
        lsi_checker::fail("lane 0: tx_fclk not stopped low while the lane is disabled");
    end
    if (scan_fclk_edges != edges_start)
      lsi_checker::fail($sformatf("lane 0: %0d tx_fclk edges while the lane is disabled", scan_fclk_edges - edges_start));
    scan_en = 1;
    edges_start = scan_fclk_edges;
    repeat (16) @(negedge tx_clk[0]);
    scan_en = 0;
    if (scan_fclk_edges - edges_start < 15)
      lsi_checker::fail($sformatf("lane 0: %0d tx_fclk edges in 16 tx_clk cycles with scan_en high", scan_fclk_edges - edges_start));
    tx_run[0] = 0;
  endtask

  task automatic test_apb();
    logic [31:0] value;
    bit error;
    bit chain_write [0:7];
    logic [11:0] chain_address [0:7];
    logic [31:0] chain_data [0:7];

    // reset values
    apb_expect(REG_ID, 32'h4C53_0001, 32'hFFFF_FFFF);
    apb_expect(REG_EVT_MASK, 32'd0, 32'hFFFF_FFFF);
    apb_expect(REG_SCRATCH, 32'd0, 32'hFFFF_FFFF);
    for (int link = 0; link < 2; link++) begin
      apb_expect(link_reg(link, LINK_CTRL), 32'h0000_00F0, 32'hFFFF_FFFF);
      apb_expect(link_reg(link, LINK_STATUS), 32'd0, 32'hFFFF_FFFF);
      apb_expect(link_reg(link, SCHED_SB), 32'd0, 32'hFFFF_FFFF);
      apb_expect(link_reg(link, SCHED_CMD), 32'd0, 32'hFFFF_FFFF);
      apb_expect(link_reg(link, FILL_BAND), 32'h0000_2818, 32'hFFFF_FFFF);
      for (int k = 0; k < 4; k++) begin
        apb_expect(link_reg(link, TRIM_0 + 12'(4 * k)), 32'd0, 32'hFFFF_FFFF);
        apb_expect(link_reg(link, DELAY_0 + 12'(4 * k)), 32'd0, 32'hFFFF_FFFF);
      end
    end
    for (int lane = 0; lane < 8; lane++) begin
      apb_expect(lane_reg(lane, LANE_CTRL), 32'd0, 32'hFFFF_FFFF);
      apb_expect(lane_reg(lane, LANE_STATUS), 32'd0, 32'hFFFF_FFFF);
      apb_expect(lane_reg(lane, BLOCK_CFG), 32'h0000_0463, 32'hFFFF_FFFF);
      apb_expect(lane_reg(lane, IMPAIR_CFG), 32'd0, 32'hFFFF_FFFF);
      apb_expect(lane_reg(lane, CODE_ERR), 32'd0, 32'hFFFF_FFFF);
      apb_expect(lane_reg(lane, DROP_CNT), 32'd0, 32'hFFFF_FFFF);
      apb_expect(lane_reg(lane, SB_COUNT), 32'd0, 32'hFFFF_FFFF);
      apb_expect(lane_reg(lane, UNDERRUN), 32'd0, 32'hFFFF_FFFF);
      apb_expect(bank_reg(lane, BANK_STATUS), 32'd0, 32'h0000_FFFF);
      apb_expect(bank_reg(lane, BANK_DELAY), 32'd0, 32'hFFFF_FFFF);
    end

    // read and write
    apb_check_rw(REG_EVT_MASK, 32'h0000_FFFF, 32'd0);
    apb_check_rw(REG_SCRATCH, 32'hFFFF_FFFF, 32'd0);
    for (int link = 0; link < 2; link++) begin
      apb_check_rw(link_reg(link, LINK_CTRL), 32'h0000_00F3, 32'h0000_00F0);
      apb_check_rw(link_reg(link, SCHED_SB), 32'h0000_FFFF, 32'd0);
      apb_check_rw(link_reg(link, FILL_BAND), 32'h0000_FFFF, 32'h0000_2818);
      for (int k = 0; k < 4; k++)
        apb_check_rw(link_reg(link, DELAY_0 + 12'(4 * k)), 32'h0000_3FFF, 32'd0);
      // a NOP is ignored; an idle link keeps an accepted command pending
      apb_write(link_reg(link, SCHED_CMD), 32'h000A_5A00);
      apb_expect(link_reg(link, SCHED_CMD), 32'd0, 32'hFFFF_FFFF);
      apb_write(link_reg(link, SCHED_SB), 32'h0000_1234);
      apb_write(link_reg(link, SCHED_CMD), 32'h000A_5A03);
      apb_expect(link_reg(link, SCHED_CMD), 32'h800A_5A03, 32'hFFFF_FFFF);
      apb_write(link_reg(link, SCHED_CMD), 32'h0005_0704);
      apb_expect(link_reg(link, SCHED_CMD), 32'h800A_5A03, 32'hFFFF_FFFF);
      apb_write(link_reg(link, SCHED_SB), 32'h0000_0042);
      apb_expect(link_reg(link, SCHED_SB), 32'h0000_0042, 32'hFFFF_FFFF);
    end
    for (int lane = 0; lane < 8; lane++) begin
      apb_check_rw(lane_reg(lane, LANE_CTRL), 32'h0000_0007, 32'd0);
      apb_check_rw(lane_reg(lane, BLOCK_CFG), 32'h0000_0FFF, 32'h0000_0463);
      apb_check_rw(lane_reg(lane, IMPAIR_CFG), 32'hFFFF_FF0F, 32'd0);
    end

    // read-only and write-one-to-clear
    apb_check_ro(REG_ID, 32'h4C53_0001, 32'hFFFF_FFFF);
    for (int link = 0; link < 2; link++) begin
      apb_check_ro(link_reg(link, LINK_STATUS), 32'd0, 32'hFFFF_FFFF);
      apb_check_ro(link_reg(link, TRIM_0), 32'd0, 32'hFFFF_FFFF);
    end
    for (int lane = 0; lane < 8; lane++) begin
      apb_check_ro(lane_reg(lane, LANE_STATUS), 32'd0, 32'hFFFF_FFFF);
      apb_check_ro(lane_reg(lane, SB_COUNT), 32'd0, 32'hFFFF_FFFF);
      apb_check_ro(lane_reg(lane, CODE_ERR), 32'd0, 32'hFFFF_FFFF);
      apb_check_ro(lane_reg(lane, DROP_CNT), 32'd0, 32'hFFFF_FFFF);
      apb_check_ro(lane_reg(lane, UNDERRUN), 32'd0, 32'hFFFF_FFFF);
      apb_check_ro(bank_reg(lane, BANK_STATUS), 32'd0, 32'h0000_FFFF);
      apb_check_ro(bank_reg(lane, BANK_DELAY), 32'd0, 32'hFFFF_FFFF);
    end

    // partial strobes and unmapped addresses
    apb_write(REG_SCRATCH, 32'h1234_5678);
    apb_check_error(1, REG_SCRATCH, 4'b0011);
    apb_check_error(1, REG_SCRATCH, 4'b0000);
    apb_check_error(1, lane_reg(3, LANE_CTRL), 4'b1110);
    apb_expect(REG_SCRATCH, 32'h1234_5678, 32'hFFFF_FFFF);
    apb_expect(lane_reg(3, LANE_CTRL), 32'd0, 32'hFFFF_FFFF);
    for (int k = 0; k < 14; k++) begin
      logic [11:0] unmapped [0:13];
      unmapped = '{12'h004, 12'h010, 12'h0FC, 12'h114, 12'h17C, 12'h1C0, 12'h200, 12'h3FC,
                   12'h420, 12'h43C, 12'h448, 12'h7FC, 12'h00E, 12'h401};
      apb_check_error(0, unmapped[k], 4'h0);
      apb_check_error(1, unmapped[k], 4'hF);
    end
    apb_expect(REG_SCRATCH, 32'h1234_5678, 32'hFFFF_FFFF);

    // back to back
    chain_write = '{1, 0, 1, 0, 0, 1, 1, 0};
    chain_address = '{12'h508, 12'h508, 12'h68C, 12'h68C, 12'h400, 12'h508, 12'h68C, 12'h508};
    chain_data = '{32'h0000_0A21, 32'h0000_0A21, 32'h1234_5607, 32'h1234_5607,
                   32'd0, 32'h0000_0463, 32'd0, 32'h0000_0463};
    apb_chain(chain_write, chain_address, chain_data, 1);
    chain_address = '{REG_SCRATCH, REG_SCRATCH, REG_EVT_MASK, REG_EVT_MASK, REG_ID, REG_SCRATCH, REG_EVT_MASK, REG_SCRATCH};
    chain_data = '{32'h89AB_CDEF, 32'h89AB_CDEF, 32'h0000_5AA5, 32'h0000_5AA5,
                   32'h4C53_0001, 32'h1234_5678, 32'd0, 32'h1234_5678};
    apb_chain(chain_write, chain_address, chain_data, 0);
    apb_expect(lane_reg(5, IMPAIR_CFG), 32'd0, 32'hFFFF_FFFF);

    // an access in the first cycle after presetn
    presetn <= 0;
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    presetn <= 1;
    apb_access(0, REG_ID, 32'd0, 4'h0, value, error);
    if (error || value !== 32'h4C53_0001)
      lsi_checker::fail($sformatf("first access after presetn read %08h, error %0d", value, error));
    apb_expect(REG_SCRATCH, 32'h1234_5678, 32'hFFFF_FFFF);
    presetn <= 0;
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    presetn <= 1;
    apb_access(1, REG_SCRATCH, 32'hCAFE_0001, 4'hF, value, error);
    if (error)
      lsi_checker::fail("first write after presetn answered with pslverr");
    apb_expect(REG_SCRATCH, 32'hCAFE_0001, 32'hFFFF_FFFF);

    link_ctrl_restarts(0);
    link_ctrl_restarts(1);

    apb_slow_core_chain();

    // last, because in a netlist scan_en also shifts the scan chains
    scan_opens_tx_fclk();
  endtask

  // a lane reset at its minimum length, at any phase of the lane clock
  task automatic lane_reset_pulse(bit transmit, int lane);
    if (transmit)
      tx_rst_n[lane] = 0;
    else
      rx_rst_n[lane] = 0;
    #(LANE_RESET_NS);
    if (transmit)
      tx_rst_n[lane] = 1;
    else
      rx_rst_n[lane] = 1;
  endtask

  task automatic link_recover(int link);
    lsi_checker::set_strict(link, 0);
    link_ready(link, 0);
    for (int k = 0; k < 4; k++)
      lsi_checker::restart_lane(4 * link + k);
    #(4.0 * block_ns(4 * link));
    link_window(link, 8);
  endtask

  task automatic core_reset_pulse();
    @(posedge core_clk);
    core_rst_n <= 0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    core_rst_n <= 1;
  endtask

  // an access that starts in the first pclk cycle after core_rst_n ends
  task automatic access_after_core_reset(int offset);
    logic [31:0] value;
    bit error;
    fork
      begin
        @(posedge pclk);
        apb_access(1, REG_SCRATCH, 32'h5555_0000 + 32'(offset), 4'hF, value, error);
      end
      begin
        repeat (offset) @(posedge core_clk);
        core_reset_pulse();
      end
    join
    @(posedge pclk);
    apb_access(0, REG_ID, 32'd0, 4'h0, value, error);
    if (error || value !== 32'h4C53_0001)
      lsi_checker::fail($sformatf("access after core reset at offset %0d read %08h, error %0d", offset, value, error));
    apb_write(REG_SCRATCH, 32'h3C3C_0000 + 32'(offset));
    apb_expect(REG_SCRATCH, 32'h3C3C_0000 + 32'(offset), 32'hFFFF_FFFF);
  endtask

  // a lane reset restarts its link, so the link leaves the run state
  task automatic link_leaves_run(int link, real limit_ns);
    logic [31:0] value;
    real deadline;
    deadline = $realtime + limit_ns;
    do
      apb_read(link_reg(link, LINK_STATUS), value);
    while (value[2:0] == 3'(STATE_RUN) && $realtime < deadline);
    if (value[2:0] == 3'(STATE_RUN))
      lsi_checker::fail($sformatf("link %0d still running %0.0f ns after a reset of one of its lanes", link, limit_ns));
  endtask

  // Each lane of a link resets its scrambler at a different super-block, so
  // whatever super-block a start releases, three lanes send data ahead of
  // their first SR and the scrambler check after each reset sees it.
  task automatic test_resets();
    logic [31:0] value;
    bit error;
    sb_frl = 1;
    sb_dp = 1;
    sr_stagger = 1;
    random_delays(0, 20);
    random_delays(1, 20);
    random_leads(0, 3, 1);
    random_leads(1, 3, 0);
    link_up(0, RATE_FRL12, 0, 0, 0, 0, 0);
    link_up(1, RATE_DP270, 0, 0, 0, 0, 0);
    link_ready(0, 0);
    link_ready(1, 0);
    fork
      link_window(0, 6);
      link_window(1, 6);
    join

    // each lane reset alone at its minimum length
    lsi_checker::set_strict(0, 0);
    lane_reset_pulse(0, 1);
    link_leaves_run(0, 2000.0);
    link_recover(0);
    lsi_checker::set_strict(1, 0);
    lane_reset_pulse(1, 6);
    link_leaves_run(1, 2000.0);
    link_recover(1);

    // in each cycle of the FIFO transfers
    lsi_checker::set_strict(0, 0);
    for (int k = 0; k < 9; k++) begin
      @(posedge rx_fclk[2]);
      #(real'(k) * rx_period[2] / 8.0);
      lane_reset_pulse(0, 2);
      repeat (k + 3) @(posedge rx_fclk[2]);
    end
    for (int k = 0; k < 34; k++) begin
      @(posedge tx_clk[3]);
      #(real'(k % 8) * tx_period[3] / 8.0);
      lane_reset_pulse(1, 3);
      repeat (k + 3) @(posedge tx_clk[3]);
    end
    link_recover(0);

    // with the lane clock stopped
    lsi_checker::set_strict(1, 0);
    tx_run[5] = 0;
    rx_run[7] = 0;
    #50.0;
    tx_rst_n[5] = 0;
    rx_rst_n[7] = 0;
    #20.0;
    tx_rst_n[5] = 1;
    rx_rst_n[7] = 1;
    apb_write(lane_reg(5, LANE_CTRL), 32'h0000_0009);
    #100.0;
    tx_run[5] = 1;
    rx_run[7] = 1;

    // lane 7's source stood still with its clock, so the link's sources
    // start again together, as after lane 1's stop below
    rx_restart[7:4] = 4'hF;
    rx_run[7:4] = 4'h0;
    #20.0;
    rx_restart[7:4] = 4'h0;
    rx_run[7:4] = 4'hF;
    link_recover(1);

    // presetn in traffic, with accesses in the first cycle after it
    apb_read(lane_reg(0, LANE_CTRL), value);
    fork
      link_window(0, 8);
      link_window(1, 4);
      begin
        for (int k = 0; k < 6; k++) begin
          fork
            begin
              @(posedge pclk);
              apb_access(0, REG_SCRATCH, 32'd0, 4'h0, value, error);
            end
            begin
              repeat (k) @(posedge pclk);
              presetn <= 0;
              repeat (APB_RESET_CYCLES) @(posedge pclk);
              presetn <= 1;
            end
          join
          apb_access(0, REG_ID, 32'd0, 4'h0, value, error);
          if (error || value !== 32'h4C53_0001)
            lsi_checker::fail($sformatf("first access after presetn at offset %0d read %08h", k, value));
        end
      end
    join
    apb_expect(lane_reg(0, LANE_CTRL), 32'h0000_0003, 32'hFFFF_FFFF);

    // core reset in each cycle of a register transfer
    lsi_checker::set_strict(0, 0);
    lsi_checker::set_strict(1, 0);
    for (int offset = 0; offset < 48; offset += 3)
      access_after_core_reset(offset);
    apb_expect(lane_reg(0, LANE_CTRL), 32'd0, 32'hFFFF_FFFF);
    apb_expect(lane_reg(0, BLOCK_CFG), 32'h0000_0463, 32'hFFFF_FFFF);

    // every reset together, then a long delay right after
    core_rst_n = 0;
    presetn = 0;
    rx_rst_n = '0;
    tx_rst_n = '0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(posedge pclk);
    presetn <= 1;
    core_rst_n = 1;
    rx_rst_n = '1;
    tx_rst_n = '1;
    apb_access(0, REG_ID, 32'd0, 4'h0, value, error);
    if (error || value !== 32'h4C53_0001)
      lsi_checker::fail($sformatf("first access after every reset read %08h", value));
    lsi_checker::delay_chars[3] = 3000;
    link_up(0, RATE_FRL12, 0, 0, 0, 0, 0);
    link_up(1, RATE_DP270, 0, 0, 0, 0, 0);
    link_ready(0, 0);
    link_ready(1, 0);
    #(real'(3000 + 200) * char_time_ns(RATE_FRL12));
    for (int k = 0; k < 8; k++)
      lsi_checker::restart_lane(k);
    #(4.0 * block_ns(0));
    fork
      link_window(0, 6);
      link_window(1, 4);
    join
    link_errors_clean(0);
    link_errors_clean(1);
    resets_hold_and_restart();
    resets_block_lock();
    resets_tx_stop_overflow();
  endtask

  // A lane whose tx_clk stops stops reading, and its restart's HOLD waits
  // for a read, so received slots overflow the buffer: each is dropped and
  // counts as an elastic error. The core resets above cleared EVT_MASK.
  task automatic resets_tx_stop_overflow();
    logic [31:0] value;
    int events_before;
    lsi_checker::set_strict(0, 0);
    apb_write(REG_EVT_MASK, 32'h0000_FFFF);
    events_before = evt_error[2];
    tx_run[2] = 0;
    #400.0;
    lane_status(2, value);
    if (value[14:8] != 7'd64)
      lsi_checker::fail($sformatf("lane 2 with tx_clk stopped: level %0d, not full", value[14:8]));
    if (evt_error[2] == events_before)
      lsi_checker::fail("lane 2 with tx_clk stopped: no error event for the slots that overflowed its buffer");
    tx_run[2] = 1;
    link_recover(0);
  endtask

  // a lane whose characters stop holds the rest of its link on fill
  task automatic resets_hold_and_restart();
    logic [31:0] value;
    int chars_before [0:3];
    int others_before [0:3];
    int first;
    int last;
    lsi_checker::set_strict(0, 0);
    lsi_checker::delay_chars[3] = BASE_DELAY + 5;
    apb_write(link_reg(0, DELAY_0 + 12'd12), 32'(lsi_checker::delay_chars[3]));
    #200.0;

    // the restart's HOLD drops a timed command pending in the lanes, with one report
    for (int k = 0; k < 4; k++)
      apb_write(lane_reg(k, DROP_CNT), 32'd0);
    schedule(0, OP_IMPAIR, 0, 4'hF, 3, first, last);
    apb_read(link_reg(0, SCHED_CMD), value);
    if (value[31])
      lsi_checker::fail($sformatf("link 0: IMPAIR for 3 super-blocks ahead still held, SCHED_CMD %08h", value));
    apb_write(link_reg(0, LINK_CTRL), 32'h0000_00F5);
    rx_run[1] = 0;
    #900.0;
    for (int k = 0; k < 4; k++) begin
      chars_before[k] = lsi_checker::chars_seen[k];
      others_before[k] = lsi_checker::others_seen[k];
    end
    #1000.0;
    for (int k = 0; k < 4; k++) begin
      if (k == 1)
        continue;
      if (lsi_checker::chars_seen[k] - chars_before[k] < 300 || lsi_checker::others_seen[k] != others_before[k])
        lsi_checker::fail($sformatf("lane %0d: %0d characters, %0d of them not fill, while its link was held", k,
                                    lsi_checker::chars_seen[k] - chars_before[k], lsi_checker::others_seen[k] - others_before[k]));
      lane_status(k, value);
      if (value[3:0] != 4'b0111 || value[14:8] != 7'd64)
        lsi_checker::fail($sformatf("lane %0d held and locked with a full buffer, LANE_STATUS %08h", k, value));
    end

    for (int k = 0; k < 4; k++)
      apb_expect(lane_reg(k, DROP_CNT), 32'd1, 32'hFFFF_FFFF);

    // a restart from LANE_CTRL only
    apb_write(lane_reg(3, IMPAIR_CFG), 32'h0000_0008);
    lane_status(3, value);
    if (!value[1])
      lsi_checker::fail($sformatf("lane 3 lost block lock on an IMPAIR_CFG write, LANE_STATUS %08h", value));
    apb_write(lane_reg(3, IMPAIR_CFG), 32'd0);
    apb_write(lane_reg(3, LANE_CTRL), 32'h0000_000B);
    lane_status(3, value);
    if (value[1] || value[3])
      lsi_checker::fail($sformatf("lane 3 still locked or released after LANE_CTRL.restart, LANE_STATUS %08h", value));
    apb_expect(lane_reg(3, LANE_CTRL), 32'h0000_0003, 32'hFFFF_FFFF);

    // Lane 1's source stood still with its clock, so its stream is now some
    // 20 super-blocks of one block behind the others, far beyond the Rx skew
    // that a link start takes. The link's sources start again together.
    rx_restart[3:0] = 4'hF;
    rx_run[3:0] = 4'h0;
    #20.0;
    rx_restart[3:0] = 4'h0;
    rx_run[3:0] = 4'hF;
    link_recover(0);
  endtask

  // markers on every other block give single good blocks, never lock
  task automatic resets_block_lock();
    logic [31:0] value;
    lsi_checker::set_strict(1, 0);
    marker_skip[7:4] = 4'hF;
    for (int k = 4; k < 8; k++)
      rx_rst_n[k] = 0;
    #(LANE_RESET_NS);
    for (int k = 4; k < 8; k++)
      rx_rst_n[k] = 1;
    #(20.0 * block_ns(4));
    for (int k = 4; k < 8; k++) begin
      lane_status(k, value);
      if (value[1:0] != 2'b01)
        lsi_checker::fail($sformatf("lane %0d with a marker on every other block: LANE_STATUS %08h", k, value));
    end
    marker_skip = '0;
  endtask

  // Fewer than 16 bad headers in a window of 64 characters keep character
  // lock, so every one of them reaches CODE_ERR.
  task automatic header_errors_kept(int lane, int count);
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    logic [31:0] status;
    lsi_checker::set_strict(lane / 4, 0);
    apb_read(lane_reg(lane, CODE_ERR), errors_before);
    error_chars[lane] = count;
    error_request[lane] = ~error_request[lane];
    #(3.0 * block_ns(lane));
    apb_read(lane_reg(lane, CODE_ERR), errors_after);
    lane_status(lane, status);
    if (errors_after[15:0] - errors_before[15:0] != 16'(count) || !status[0])
      lsi_checker::fail($sformatf("lane %0d: %0d bad headers in lock added %0d to CODE_ERR, LANE_STATUS %08h; expected %0d and character lock kept",
                                  lane, count, errors_after[15:0] - errors_before[15:0], status, count));
  endtask

  // The four-phase handshake raises a request only once the previous
  // acknowledge has fallen, at any ratio of the clocks. With core_clk slower
  // than pclk the acknowledge falls several pclk cycles after the transfer,
  // and a request raised before then would complete on the old response.
  task automatic apb_slow_core_chain();
    bit chain_write [0:7];
    logic [11:0] chain_address [0:7];
    logic [31:0] chain_data [0:7];
    real nominal;
    nominal = core_period;
    core_period = 30.0;
    #100.0;
    chain_write = '{1, 0, 1, 0, 0, 1, 1, 0};
    chain_address = '{REG_SCRATCH, REG_SCRATCH, REG_EVT_MASK, REG_EVT_MASK, REG_ID, REG_SCRATCH, REG_EVT_MASK, REG_SCRATCH};
    chain_data = '{32'h0F1E_2D3C, 32'h0F1E_2D3C, 32'h0000_A55A, 32'h0000_A55A,
                   32'h4C53_0001, 32'h7766_5544, 32'd0, 32'h7766_5544};
    apb_chain(chain_write, chain_address, chain_data, 0);
    core_period = nominal;
    #100.0;
  endtask

  // A tx_clk stop shorter than the clock watch's 31 core cycles is not seen,
  // so a gap of 30.5 cycles between two tx_clk edges leaves the Tx side
  // ready and the link running. The lane is late by the stop afterwards.
  task automatic tx_clock_short_stop(int lane);
    logic [31:0] value;
    int link;
    real deadline;
    link = lane / 4;
    lsi_checker::set_strict(link, 0);
    lsi_checker::check_skew[link] = 0;
    apb_read(link_reg(link, LINK_STATUS), value);
    if (value[2:0] != 3'(STATE_RUN))
      lsi_checker::fail($sformatf("link %0d not running before the tx_clk stop, LINK_STATUS %08h", link, value));
    @(posedge tx_clk[lane]);
    tx_run[lane] = 0;
    tx_start[lane] = 1.0;
    #(30.5 * core_period - tx_start[lane]);
    tx_run[lane] = 1;
    deadline = $realtime + 1500.0;
    while ($realtime < deadline && value[2:0] == 3'(STATE_RUN))
      apb_read(link_reg(link, LINK_STATUS), value);
    if (value[2:0] != 3'(STATE_RUN))
      lsi_checker::fail($sformatf("lane %0d: link %0d left the run state after a tx_clk gap of 30.5 core cycles, LINK_STATUS %08h; the Tx side must stay ready below 31",
                                  lane, link, value));
  endtask

  // Sixteen bad headers in a window of 64 characters drop character lock.
  // The lane's Rx clock stops for longer than the idle timeout, which drops
  // lock and keeps the character boundary, so the aligner locks again on the
  // 64th character after the restart and its first window in lock holds the
  // next 64. The bad headers start about 38 characters into that window.
  task automatic header_window_after_lock(int lane);
    logic [31:0] value;
    int first;
    real deadline;
    bit fell;
    lsi_checker::set_strict(lane / 4, 0);
    lsi_checker::check_skew[lane / 4] = 0;
    rx_run[lane] = 0;
    #(4.0 * rx_period[lane]);
    // the last two words sent are not yet through the capture register
    first = 20 * (lsi_checker::rx_words[lane] - 2) / 18 + 64 + 38;
    #400.0;
    rx_start[lane] = 1.0;
    rx_run[lane] = 1;
    while (lsi_checker::rx_chars[lane] < first)
      @(posedge rx_fclk[lane]);
    error_chars[lane] = 16;
    error_request[lane] = ~error_request[lane];
    fell = 0;
    deadline = $realtime + 120.0 * char_time_ns(lsi_checker::rate[lane]);
    while ($realtime < deadline && !fell) begin
      lane_status(lane, value);
      fell = !value[0];
    end
    if (!fell)
      lsi_checker::fail($sformatf("lane %0d kept character lock with 16 bad headers from about character 38 of its first window of 64 in lock",
                                  lane));
  endtask

  // Counts that differ at the compare add one to the mismatch count and load
  // again. One lane with four blocks to the super-block against one on the
  // others fails every compare, so LINK_STATUS 23:16 steps by one at each.
  task automatic count_mismatch_steps(int lane);
    logic [31:0] value;
    int link;
    int last;
    int steps;
    real deadline;
    link = lane / 4;
    lsi_checker::set_strict(link, 0);
    lsi_checker::check_skew[link] = 0;
    lane_cfg[lane].sb_blocks = 4'd4;
    lsi_checker::cfg[lane] = lane_cfg[lane];
    apb_write(lane_reg(lane, BLOCK_CFG), {20'd0, lane_cfg[lane].sb_blocks, lane_cfg[lane].block_len});
    rx_restart[lane] = 1;
    #20.0;
    rx_restart[lane] = 0;
    link_enable(link, 1, 4'hF, 1);
    apb_read(link_reg(link, LINK_STATUS), value);
    last = int'(value[23:16]);
    steps = 0;
    deadline = $realtime + 20000.0;
    while (steps < 3 && $realtime < deadline) begin
      apb_read(link_reg(link, LINK_STATUS), value);
      if (int'(value[23:16]) != last) begin
        if (int'(value[23:16]) != last + 1)
          lsi_checker::fail($sformatf("link %0d: count mismatches went from %0d to %0d at one compare, expected %0d",
                                      link, last, value[23:16], last + 1));
        last = int'(value[23:16]);
        steps++;
      end
    end
    if (steps < 3)
      lsi_checker::fail($sformatf("link %0d: %0d count mismatches in 20 us with lane %0d at four blocks to the super-block, expected one at every compare",
                                  link, steps, lane));
  endtask

  // limits of an FRL link's receive and transmit watches, then its count check
  task automatic frl_link_limits(int link);
    tx_clock_short_stop(4 * link + 1);
    header_window_after_lock(4 * link + 1);
    count_mismatch_steps(4 * link + 3);
  endtask

  // A launch FIFO underrun is counted in UNDERRUN and sends fill words until
  // the launch side holds 16 words again. The write side adds at most one
  // word per core cycle, so the fill run that ends an underrun lasts at least
  // 1 + floor(15 core periods / tx_clk period) words at the pins.
  bit underrun_watch [0:7];
  int underrun_runs [0:7];
  int underrun_shortest [0:7];

  for (genvar i = 0; i < 8; i++) begin : g_underrun_watch
    int run = 0;
    bit after_data = 0;
    realtime last_edge = -1.0;

    always @(negedge tx_fclk[i]) begin
      int least;
      if (!underrun_watch[i] || $realtime - last_edge > 1.5 * tx_period[i]) begin
        run = 0;
        after_data = 0;
      end
      last_edge = $realtime;
      if (underrun_watch[i] && tx_data[i] === 20'hAAAAA) begin
        if (after_data)
          run++;
      end else if (underrun_watch[i]) begin
        if (run > 0) begin
          least = 1 + int'($floor(15.0 * core_period / tx_period[i]));
          underrun_runs[i]++;
          if (underrun_runs[i] == 1 || run < underrun_shortest[i])
            underrun_shortest[i] = run;
          if (run < least)
            lsi_checker::fail($sformatf("lane %0d: %0d fill words after an underrun, at least %0d expected before the launch holds 16 words again",
                                        i, run, least));
        end
        run = 0;
        after_data = 1;
      end
    end
  end

  // lane's tx_clk faster than the core can fill its launch FIFO; each
  // underrun also restarts the link
  task automatic launch_underruns(int lane);
    logic [31:0] underruns_before;
    logic [31:0] underruns_after;
    logic [31:0] status;
    real period;
    real deadline;
    lsi_checker::set_strict(lane / 4, 0);
    apb_read(lane_reg(lane, UNDERRUN), underruns_before);
    underrun_runs[lane] = 0;
    underrun_watch[lane] = 1;
    period = tx_period[lane];
    tx_period[lane] = 0.75;
    fork
      begin
        deadline = $realtime + 1000.0;
        do
          apb_read(link_reg(lane / 4, LINK_STATUS), status);
        while (status[2:0] == 3'(STATE_RUN) && $realtime < deadline);
        if (status[2:0] == 3'(STATE_RUN))
          lsi_checker::fail($sformatf("link %0d still running 1,000 ns into underruns of lane %0d", lane / 4, lane));
      end
      #1000.0;
    join
    tx_period[lane] = period;
    #300.0;
    underrun_watch[lane] = 0;
    apb_read(lane_reg(lane, UNDERRUN), underruns_after);
    lsi_checker::note($sformatf("lane %0d: %0d underruns at the pins, the shortest followed by %0d fill words, UNDERRUN from %0d to %0d",
                                lane, underrun_runs[lane], underrun_shortest[lane], underruns_before[15:0], underruns_after[15:0]));
    if (underrun_runs[lane] < 2)
      lsi_checker::fail($sformatf("lane %0d: %0d underruns in 1,000 ns with tx_clk at 0.75 ns", lane, underrun_runs[lane]));
    if (int'(underruns_after[15:0] - underruns_before[15:0]) != underrun_runs[lane])
      lsi_checker::fail($sformatf("lane %0d: UNDERRUN went up by %0d for %0d underruns at the pins", lane,
                                  underruns_after[15:0] - underruns_before[15:0], underrun_runs[lane]));
  endtask

  // After a core reset or a LANE_CTRL.restart the scrambler starts from
  // 16'hFFFF and steps on every character that it sends, fill included.
  // Character n after the reset starts at pin bit 18 n + b in FRL and
  // 10 n + b in DP, counted from the first word of the launch FIFO after the
  // reset has stopped tx_fclk, where b is the bit offset (below 18 in FRL
  // and below 20 in DP, which leaves two candidates for n). Until the first
  // SR every data character therefore descrambles from the state n
  // characters after 16'hFFFF and matches its place in its block. The first
  // word must be fill of the lane's mode: words sent before the mode was set
  // leave that reset unchecked.
  int core_resets = 0;

  always @(posedge core_rst_n)
    core_resets++;

  for (genvar i = 0; i < 8; i++) begin : g_reset_scrambler
    int resets_seen = 0;
    int restarts = 0;
    int restarts_seen = 0;
    realtime last_edge = 0.0;
    bit waiting = 0;
    bit armed = 0;
    bit counting = 0;
    bit frl;
    int width;
    bit aligned;
    bit in_blocks;
    bit disparity;
    logic [63:0] held;
    int held_count;
    longint held_first;
    int fills;
    int position;
    int block_number [0:1];
    bit live [0:1];
    longint cache_index [0:1];
    logic [15:0] cache_state [0:1];
    int checked;

    // the scrambler state ahead of character n, for candidate k
    function automatic logic [15:0] state_at(int k, longint n);
      if (n < cache_index[k]) begin
        cache_index[k] = 0;
        cache_state[k] = SCRAMBLER_RESET;
      end
      cache_state[k] = scrambler_step(cache_state[k], (frl ? 16 : 8) * int'(n - cache_index[k]));
      cache_index[k] = n;
      return cache_state[k];
    endfunction

    // the character at bit q of held; bit 18 set for a DP symbol that is
    // no code in either disparity
    function automatic logic [18:0] character_at(int q, output bit next_disparity);
      logic [17:0] v;
      logic [10:0] entry;
      next_disparity = disparity;
      if (frl) begin
        v = 18'(held >> q);
        return {1'b0, v[1:0], v[17:2]};
      end
      entry = decode_table[disparity][10'(held >> q)];
      if (!entry[10])
        entry = decode_table[!disparity][10'(held >> q)];
      if (!entry[10])
        return {1'b1, 18'd0};
      next_disparity = entry[9];
      return {10'd0, entry[8:0]};
    endfunction

    function automatic void stop(string text);
      counting = 0;
      if (text != "")
        lsi_checker::fail($sformatf("lane %0d: %s", i, text));
      else if (checked > 0)
        lsi_checker::note($sformatf("lane %0d: %0d data characters after the reset descrambled from 16'hFFFF", i, checked));
    endfunction

    function automatic void check_data(char_t c, longint n);
      char_t plain;
      logic [15:0] place;
      char_t wanted;
      if (frl) begin
        plain = scramble(1, state_at(0, n), c);
        place = data_place(int'(lsi_checker::cfg[i].lane), plain[15:0]);
        if (c[17:16] != HDR_DATA || place[7:0] != 8'(position)
            || (block_number[0] >= 0 && place[15:8] != 8'(block_number[0]))) begin
          stop($sformatf("character %0d after the reset is %05h, which descrambles from 16'hFFFF to block %0d position %0d, expected data at position %0d",
                         n, c, place[15:8], place[7:0], position));
          return;
        end
        block_number[0] = int'(place[15:8]);
        checked++;
        return;
      end
      for (int k = 0; k < 2; k++) begin
        if (!live[k] || n - k < 0) begin
          live[k] = 0;
          continue;
        end
        plain = scramble(0, state_at(k, n - k), c);
        if (position == 1)
          block_number[k] = int'(plain[7:0]);
        else if (position == 2)
          block_number[k] = block_number[k] | (int'(plain[7:0]) << 8);
        else if (position >= 5) begin
          wanted = data_char(lsi_checker::cfg[i], block_number[k], position);
          if (plain != wanted)
            live[k] = 0;
        end
      end
      if (!live[0] && !live[1]) begin
        stop($sformatf("character %0d or %0d after the reset is %03h, which descrambles from 16'hFFFF to no character of block position %0d",
                       n - 1, n, c, position));
        return;
      end
      if (position >= 5)
        checked++;
    endfunction

    function automatic void take();
      logic [18:0] found;
      char_t c;
      bit next_disparity;
      longint n;
      found = character_at(0, next_disparity);
      c = found[17:0];
      n = held_first / width;
      held = held >> width;
      held_count -= width;
      held_first += width;
      if (found[18]) begin
        aligned = 0;
        in_blocks = 0;
        fills = 0;
        position = 0;
        return;
      end
      disparity = next_disparity;
      if (position == 0) begin
        if (c == fill_char(frl)) begin
          fills++;
        end else if (is_scrambler_reset(frl, c) && (fills >= 2 || in_blocks)) begin
          stop("");
        end else if ((c == marker_char(frl, KIND_CB) || c == marker_char(frl, KIND_SB)) && (fills >= 2 || in_blocks)) begin
          position = 1;
          block_number[0] = -1;
          block_number[1] = -1;
          live[0] = 1;
          live[1] = !frl;
        end else begin
          aligned = 0;
          in_blocks = 0;
          fills = 0;
        end
        return;
      end
      if (position <= (has_parity(lsi_checker::cfg[i]) ? 93 : block_chars(lsi_checker::cfg[i]) - 1))
        check_data(c, n);
      if (!counting)
        return;
      position++;
      if (position == block_chars(lsi_checker::cfg[i])) begin
        position = 0;
        in_blocks = 1;
        fills = 0;
      end
    endfunction

    always @(posedge pclk)
      if (apb_psel && apb_penable && apb_pready === 1'b1 && apb_pwrite && apb_paddr == lane_reg(i, LANE_CTRL)
          && apb_pwdata[3])
        restarts++;

    always @(negedge tx_fclk[i]) begin
      logic [18:0] found;
      bit next_disparity;
      int at;
      if (resets_seen != core_resets || restarts_seen != restarts) begin
        resets_seen = core_resets;
        restarts_seen = restarts;
        waiting = 1;
        armed = 0;
        counting = 0;
      end
      if (waiting && $realtime - last_edge > 1.5 * tx_period[i]) begin
        waiting = 0;
        armed = 1;
      end
      last_edge = $realtime;
      if (armed && tx_data[i] !== 20'hAAAAA) begin
        armed = 0;
        frl = lsi_checker::cfg[i].frl;
        width = frl ? 18 : 10;
        disparity = 0;
        held = 64'(tx_data[i]);
        found = character_at(0, next_disparity);
        counting = !found[18] && found[17:0] == fill_char(frl);
        aligned = 1;
        in_blocks = 0;
        held = '0;
        held_count = 0;
        held_first = 0;
        fills = 0;
        position = 0;
        cache_index = '{0, 0};
        cache_state = '{SCRAMBLER_RESET, SCRAMBLER_RESET};
        checked = 0;
      end
      if (counting) begin
        held = held | (64'(tx_data[i]) << held_count);
        held_count += 20;
        while (counting && held_count >= width) begin
          if (!aligned) begin
            at = -1;
            for (int q = 0; q + width <= held_count && at < 0; q++) begin
              for (int d = 0; d < 2 && at < 0; d++) begin
                disparity = d[0];
                found = character_at(q, next_disparity);
                if (!found[18] && found[17:0] == fill_char(frl))
                  at = q;
              end
            end
            if (at < 0) begin
              held_first += held_count - width + 1;
              held = held >> (held_count - width + 1);
              held_count = width - 1;
              break;
            end
            held = held >> at;
            held_count -= at;
            held_first += at;
            aligned = 1;
          end
          take();
        end
      end
    end
  end

  // A lane whose Tx side has stopped keeps its generator room high and drops
  // the slots, so the generator input of its link goes on.
  task automatic generator_tx_stopped(int lane);
    logic [31:0] value;
    longint beats_before;
    int taken;
    int offered;
    lsi_checker::set_strict(lane / 4, 0);
    tx_run[lane] = 0;
    #300.0;
    lane_status(lane, value);
    beats_before = u_axis_source.beats[lane / 4];
    #1000.0;
    taken = int'(u_axis_source.beats[lane / 4] - beats_before);
    offered = int'(1000.0 * rate_gbps(lsi_checker::rate[lane]) / real'(char_bits(lsi_checker::cfg[lane].frl))
                   / (lsi_checker::cfg[lane].frl ? 1.0 : 2.0));
    lsi_checker::note($sformatf("lane %0d with tx_clk stopped at level %0d: link %0d generator took %0d beats in 1,000 ns",
                                lane, value[14:8], lane / 4, taken));
    if (taken < offered / 2)
      lsi_checker::fail($sformatf("link %0d generator took %0d beats in 1,000 ns, at least %0d expected, while lane %0d's Tx side was not ready",
                                  lane / 4, taken, offered / 2, lane));
    tx_run[lane] = 1;
  endtask

  // Lane 0 in FRL with character lock and no block lock: the tracker asks
  // for a slip at the fourth block period in a row without a marker, never
  // sooner. A marker on every third block keeps character lock, and one on
  // every fifth block gets a slip, which drops it.
  task automatic tracker_slip_request();
    logic [31:0] value;
    real deadline;
    bit lost;
    lsi_checker::set_strict(0, 0);
    lsi_checker::marker_period[0] = 3;
    #(6.0 * block_ns(0));
    lost = 0;
    deadline = $realtime + 16.0 * block_ns(0);
    while ($realtime < deadline) begin
      lane_status(0, value);
      if (!value[0])
        lost = 1;
    end
    if (lost)
      lsi_checker::fail("lane 0 lost character lock with a marker on every third block: a slip request is due only at the fourth block period without one");
    lsi_checker::marker_period[0] = 5;
    lost = 0;
    deadline = $realtime + 16.0 * block_ns(0);
    while (!lost && $realtime < deadline) begin
      lane_status(0, value);
      if (!value[0])
        lost = 1;
    end
    if (!lost)
      lsi_checker::fail("lane 0 kept character lock with a marker on every fifth block: no slip request at the fourth block period without one");
    lsi_checker::marker_period[0] = 0;
  endtask

  // A LINK_CTRL write restarts the link only when it changes enable or the
  // lane mask or sets restart, and a restart drops the pending command. An
  // enabled link without lane clocks waits and keeps its command pending, so
  // SCHED_CMD bit 31 tells whether a write restarted the link.
  task automatic link_ctrl_restarts(int link);
    logic [31:0] value;
    for (int k = 0; k < 4; k++) begin
      logic [3:0] mask;
      mask = ~(4'd1 << k);
      apb_write(link_reg(link, LINK_CTRL), {24'd0, mask, 4'b0001});
      apb_write(link_reg(link, SCHED_CMD), 32'h000A_5A03);
      apb_write(link_reg(link, LINK_CTRL), {24'd0, mask, 4'b0011});
      apb_read(link_reg(link, SCHED_CMD), value);
      if (!value[31])
        lsi_checker::fail($sformatf("link %0d: a LINK_CTRL write that kept enable and lane mask %b dropped the pending command",
                                    link, mask));
      apb_write(link_reg(link, LINK_CTRL), 32'h0000_00F3);
      apb_read(link_reg(link, SCHED_CMD), value);
      if (value[31])
        lsi_checker::fail($sformatf("link %0d: a LINK_CTRL write that set lane mask bit %0d kept the pending command",
                                    link, k));
    end
    apb_write(link_reg(link, LINK_CTRL), 32'h0000_00F0);
  endtask

  // The launch side starts at 16 words and the demand loop keeps its FIFO
  // from running dry, so a lane at its nominal tx_clk never underruns.
  task automatic launch_never_underran();
    logic [31:0] value;
    for (int lane = 0; lane < 8; lane++) begin
      apb_read(lane_reg(lane, UNDERRUN), value);
      if (value[15:0] != 0)
        lsi_checker::fail($sformatf("lane %0d: UNDERRUN %0d with tx_clk at its nominal period", lane, value[15:0]));
    end
  endtask

  // Link 1 from the generator with a beat offered in every cycle, so that
  // axis_tready alone paces it. The armed buffers must hold the generator
  // back through their room, so the link starts and then stays in the run
  // state with no drop. +flood_restart restarts the link while it is
  // watched.
  task automatic flood_running(int link, string when, inout int dropped [0:3], output bit ok);
    logic [31:0] status;
    logic [31:0] drops [0:3];
    apb_read(link_reg(link, LINK_STATUS), status);
    ok = status[2:0] == 3'(STATE_RUN) && status[9];
    for (int k = 0; k < 4; k++) begin
      apb_read(lane_reg(4 * link + k, DROP_CNT), drops[k]);
      if (dropped[k] >= 0 && int'(drops[k][15:0]) != dropped[k])
        ok = 0;
      dropped[k] = int'(drops[k][15:0]);
    end
    if (!ok)
      lsi_checker::fail($sformatf("link %0d, generator offering a beat in every cycle, %s: LINK_STATUS %08h, DROP_CNT %0d %0d %0d %0d",
                                  link, when, status, drops[0][15:0], drops[1][15:0], drops[2][15:0], drops[3][15:0]));
  endtask

  task automatic test_gen_flood();
    string name;
    int rate;
    int link;
    bit ok;
    int beats;
    int cycles;
    logic [31:0] status;
    logic [31:0] previous;
    real super_block;
    real limit;
    real deadline;
    int dropped [0:3];
    link = 1;
    dropped = '{-1, -1, -1, -1};
    if (!$value$plusargs("rate=%s", name))
      name = "frl6";
    rate = rate_from_name(name);
    sb_frl = 1;
    sb_dp = 1;
    dp_block = 16;
    random_delays(link, 20);
    gen_stall = 0;
    gen_flood[link] = 1;
    link_up(link, rate, 1, 0, 0, 1, 0);
    super_block = real'(sb_length(lane_cfg[4 * link])) * block_ns(4 * link);

    // the start
    limit = 20000.0 + 80.0 * super_block;
    deadline = $realtime + limit;
    status = '0;
    do begin
      previous = status;
      apb_read(link_reg(link, LINK_STATUS), status);
      if (status != previous)
        lsi_checker::note($sformatf("link %0d LINK_STATUS %08h", link, status));
      if (status[2:0] != 3'(STATE_RUN) || !status[9])
        #200.0;
    end while ((status[2:0] != 3'(STATE_RUN) || !status[9]) && $realtime < deadline);
    flood_running(link, $sformatf("%0.0f ns after the link was enabled at %s", limit, rate_name(rate)), dropped, ok);
    if (!ok)
      return;
    lsi_checker::note($sformatf("link %0d running with DROP_CNT %0d %0d %0d %0d", link, dropped[0], dropped[1], dropped[2],
                                dropped[3]));

    // 30 super-blocks in the run state, with the accepted beats counted
    beats = 0;
    cycles = 0;
    for (int step = 0; step < 6 && ok; step++) begin
      deadline = $realtime + 5.0 * super_block;
      while ($realtime < deadline) begin
        @(posedge core_clk);
        cycles++;
        if (axis_tvalid === 1'b1 && axis_tready === 1'b1)
          beats++;
      end
      if (step == 2 && $test$plusargs("flood_restart"))
        link_enable(link, 1, 4'hF, 1);
      flood_running(link, $sformatf("%0d super-blocks into the run state", 5 * step + 5), dropped, ok);
    end
    if (!ok)
      return;
    lsi_checker::note($sformatf("link %0d at %s: %0d beats accepted in %0d core cycles, %0.4f a cycle", link, rate_name(rate),
                                beats, cycles, real'(beats) / real'(cycles)));
    link_window(link, 16);
    flood_running(link, "after the checked window", dropped, ok);
  endtask

  // DP symbols on lane 2 whose 4b sub-block is a .7 form that their 6b
  // sub-block may not take at the running disparity: D.x.A7 outside x = 17,
  // 18 and 20 at negative and x = 11, 13 and 14 at positive disparity,
  // D.x.P7 for those, and a K28 with the P7 form. Each is one code error and
  // is followed by none. +seven_legal sends the legal .7 forms instead,
  // which the count must refuse.
  task automatic test_code_seven();
    string name;
    int rate;
    int lane;
    int sent;
    int events_before;
    logic [31:0] value;
    real deadline;
    if (!$value$plusargs("rate=%s", name))
      name = "dp810";
    rate = rate_from_name(name);
    lane = 2;
    sb_dp = 1;
    dp_block = 16;
    random_delays(0, 20);
    random_leads(0, 4, 0);
    link_up(0, rate, 0, 0, 0, 1, 0);
    link_ready(0, 1);
    link_window(0, 4);
    for (int k = 0; k < 4; k++)
      apb_write(lane_reg(k, CODE_ERR), 32'h1);
    lsi_checker::set_strict(0, 0);
    lsi_checker::seven_legal = $test$plusargs("seven_legal");
    events_before = evt_error[lane];
    lsi_checker::seven_left[lane] = 12;
    deadline = $realtime + 40.0 * block_ns(lane);
    while (lsi_checker::seven_left[lane] > 0 && $realtime < deadline)
      #100.0;
    sent = lsi_checker::seven_sent[lane];
    if (lsi_checker::seven_left[lane] > 0)
      lsi_checker::fail($sformatf("lane %0d: the Rx source sent %0d of its 12 symbols with a .7 form", lane, sent));
    #(3.0 * block_ns(lane));
    apb_read(lane_reg(lane, CODE_ERR), value);
    lsi_checker::note($sformatf("lane %0d at %s: CODE_ERR %0d and %0d error events after %0d symbols with a %s .7 form", lane,
                                rate_name(rate), value[15:0], evt_error[lane] - events_before, sent,
                                lsi_checker::seven_legal ? "legal" : "misused"));
    if (int'(value[15:0]) != sent)
      lsi_checker::fail($sformatf("lane %0d: CODE_ERR %0d after %0d symbols with a .7 form that their 6b sub-block may not take",
                                  lane, value[15:0], sent));
    if (evt_error[lane] == events_before)
      lsi_checker::fail($sformatf("lane %0d: no error event for %0d code errors", lane, sent));
    for (int k = 0; k < 4; k++) begin
      if (k != lane) begin
        apb_read(lane_reg(k, CODE_ERR), value);
        if (value[15:0] != 0)
          lsi_checker::fail($sformatf("lane %0d: CODE_ERR %0d on a clean stream", k, value[15:0]));
      end
    end
    apb_read(link_reg(0, LINK_STATUS), value);
    if (value[2:0] != 3'(STATE_RUN))
      lsi_checker::fail($sformatf("link 0: LINK_STATUS %08h after code errors on lane %0d", value, lane));
  endtask

  // super-block starts of a lane, from its event strobe
  task automatic sb_starts(int lane, int starts);
    int target;
    real deadline;
    target = evt_sb[lane] + starts;
    deadline = $realtime + real'(2 * starts + 2) * real'(sb_length(lane_cfg[lane])) * block_ns(lane);
    while (evt_sb[lane] < target && $realtime < deadline)
      @(posedge core_clk);
    if (evt_sb[lane] < target)
      lsi_checker::fail($sformatf("lane %0d: %0d of %0d super-block starts seen", lane, starts - target + evt_sb[lane], starts));
  endtask

  // The count of a lane right after one of its super-block starts, so that
  // the read ends well before the next start, with the source's block of
  // that start and the strobes counted so far.
  task automatic count_after_start(int lane, output int count, output int block, output int starts);
    logic [31:0] value;
    sb_starts(lane, 1);
    starts = evt_sb[lane];
    block = lsi_checker::rx_block_now[lane];
    apb_read(lane_reg(lane, SB_COUNT), value);
    count = int'(value[15:0]);
  endtask

  // DP with 32-slot blocks, two a super-block and one fill slot between
  // blocks. A scheduled DELETE 2 for super-block S - 1 removes both of its
  // fill slots, the one ahead of S's marker among them, and DELAY_k goes
  // from odd to even while the reference count is S - 3, so that lane k's
  // HALF 0 is for S. Every data character must still leave the pins, and
  // the HALF may take only a fill character. Lane 1 goes from 41 to 40,
  // which leaves its bank delay, and lane 3 from 43 to 44, which raises it
  // by a slot. +half_late writes DELAY_k a super-block late, which the
  // timing check must refuse.
  task automatic half_after_delete(int link, int lane, int delay);
    int reference;
    int count;
    int block;
    int starts;
    int target;
    int delays [0:3];
    logic [3:0] mask;
    real limit;
    reference = 4 * link;
    mask = 4'b0001 << (lane % 4);
    for (int k = 0; k < 4; k++)
      delays[k] = programmed[4 * link + k];
    delays[lane % 4] = delay;
    limit = change_limit_ns(link, mask, delays);
    count_after_start(reference, count, block, starts);
    target = count + 8;
    apb_write(link_reg(link, SCHED_SB), 32'((target - 1) % 65536));
    apb_write(link_reg(link, SCHED_CMD), {12'd0, 4'hF, 8'd2, 5'd0, 3'(OP_DELETE)});
    lsi_checker::note($sformatf("link %0d: DELETE 2 for super-block %0d, lane %0d from %0d to %0d characters at count %0d",
                                link, target - 1, lane, programmed[lane], delay, target - 3));
    sb_starts(reference, target - 3 - count - (evt_sb[reference] - starts));
    if ($test$plusargs("half_late"))
      sb_starts(reference, 1);
    delays_to(link, mask, delays, 0);
    if (count + evt_sb[reference] - starts != target - 3)
      lsi_checker::fail($sformatf("lane %0d: DELAY_%0d written at reference count %0d, so its HALF 0 is not for super-block %0d",
                                  lane, lane % 4, count + evt_sb[reference] - starts, target));
    half_settle(link, mask);
    delays_covered_poll(link, mask, limit);
    half_reached(link, mask);
    link_window(link, 8);
    fill_settled(link);
  endtask

  task automatic test_half_delete();
    string name;
    int rate;
    if (!$value$plusargs("rate=%s", name))
      name = "dp810";
    rate = rate_from_name(name);
    sb_dp = 2;
    dp_block = 32;
    gap_fill = '{1, 1};
    gap_fill_extra = '{0, 0};
    set_delays(0, 40, 41, 40, 43);
    for (int k = 0; k < 4; k++)
      programmed[k] = lsi_checker::delay_chars[k];
    random_leads(0, 4, 0);
    link_up(0, rate, 0, 0, 0, 1, 0);
    link_ready(0, 1);
    delays_covered(0);
    link_window(0, 6);
    half_after_delete(0, 1, 40);
    half_after_delete(0, 3, 44);
    link_errors_clean(0);
  endtask

  // Scheduled INSERT and DELETE commands that meet commands of their kind
  // still pending in the lanes. Each accepted command must apply at its own
  // super-block, the fill ahead of the block judged at the Tx pins, with no
  // drop and no restart. Counts map to the source's blocks through one
  // reference super-block start, with one block a super-block.
  // +sched_later expects each command one super-block later, and
  // +sched_passed adds a command for a count already passed, which the
  // lanes drop, so both checks are seen to fail.
  task automatic sched_outcome(int link, logic [31:0] status_before, string what, output bit ok);
    logic [31:0] status;
    logic [31:0] drops [0:3];
    apb_read(link_reg(link, LINK_STATUS), status);
    ok = status[2:0] == 3'(STATE_RUN) && status[9] && status[31:24] == status_before[31:24];
    for (int k = 0; k < 4; k++) begin
      apb_read(lane_reg(4 * link + k, DROP_CNT), drops[k]);
      if (drops[k][15:0] != 0)
        ok = 0;
    end
    if (!ok)
      lsi_checker::fail($sformatf("link %0d after %s: LINK_STATUS %08h, %08h before, DROP_CNT %0d %0d %0d %0d", link, what,
                                  status, status_before, drops[0][15:0], drops[1][15:0], drops[2][15:0], drops[3][15:0]));
  endtask

  task automatic sched_fill(int link, int b, int chars, string what, int count);
    int slot;
    int lane;
    if ($test$plusargs("sched_later"))
      b++;
    slot = b % lsi_checker::RING;
    for (int k = 0; k < 4; k++) begin
      lane = 4 * link + k;
      if (lsi_checker::ring_block[lane][slot] != b || !lsi_checker::ring_gap_known[lane][slot])
        lsi_checker::fail($sformatf("lane %0d: no block %0d at the Tx pins to judge the fill for the scheduled %s at super-block %0d",
                                    lane, b, what, count));
      else if (lsi_checker::ring_gap[lane][slot] - lsi_checker::rx_gap_chars(lane, b) != chars)
        lsi_checker::fail($sformatf("lane %0d: fill ahead of block %0d changed by %0d characters, expected %0d for the scheduled %s at super-block %0d",
                                    lane, b, lsi_checker::ring_gap[lane][slot] - lsi_checker::rx_gap_chars(lane, b), chars,
                                    what, count));
    end
  endtask

  task automatic sched_link_up(int rx_ppm);
    sb_frl = 1;
    random_delays(0, 20);
    random_leads(0, 4, 1);
    link_up(0, RATE_FRL12, 0, rx_ppm, 0, 1, 0);
    link_ready(0, 1);
    link_window(0, 6);
    for (int k = 0; k < 4; k++)
      apb_write(lane_reg(k, DROP_CNT), 32'h1);
  endtask

  // the pins past block b of the reference lane, with two blocks to spare
  task automatic sched_pins_past(int b);
    real deadline;
    deadline = $realtime + real'(b - lsi_checker::block[0] + 6) * block_ns(0) + real'(max_delay(0)) * char_time_ns(RATE_FRL12)
             + pin_latency_ns(0);
    while ((!lsi_checker::confirmed[0] || lsi_checker::block[0] <= b + 2) && $realtime < deadline)
      #100.0;
  endtask

  // INSERT 2 for super-block S, and once it has gone out, INSERT 2 for
  // S + 3, which goes out while the first still waits on the read side
  task automatic test_sched_insert();
    logic [31:0] status;
    logic [31:0] value;
    int count;
    int block;
    int starts;
    int target;
    int now;
    real deadline;
    bit ok;
    sched_link_up(0);
    apb_read(link_reg(0, LINK_STATUS), status);
    count_after_start(0, count, block, starts);
    target = count + 4;
    apb_write(link_reg(0, SCHED_SB), 32'(target));
    apb_write(link_reg(0, SCHED_CMD), {12'd0, 4'hF, 8'd2, 5'd0, 3'(OP_INSERT)});
    deadline = $realtime + 8.0 * block_ns(0);
    do
      apb_read(link_reg(0, SCHED_CMD), value);
    while (value[31] && $realtime < deadline);
    apb_write(link_reg(0, SCHED_SB), 32'(target + 3));
    apb_write(link_reg(0, SCHED_CMD), {12'd0, 4'hF, 8'd2, 5'd0, 3'(OP_INSERT)});
    now = count + evt_sb[0] - starts;
    lsi_checker::note($sformatf("link 0: INSERT 2 for super-blocks %0d and %0d, the second accepted at count %0d, block %0d at count %0d",
                                target, target + 3, now, block, count));
    if (value[31] || now >= target)
      lsi_checker::fail($sformatf("link 0: the second INSERT accepted at count %0d, after the first went out at %0d", now, target));
    sched_pins_past(block + target + 3 - count);
    sched_outcome(0, status, "two scheduled INSERT commands", ok);
    sched_fill(0, block + target - count, 2, "INSERT", target);
    sched_fill(0, block + target + 3 - count, 2, "INSERT", target + 3);
  endtask

  // DELETE 1 for four super-blocks ahead, eight times, with Rx 1,000 ppm
  // faster than Tx and FILL_BAND asking for a DELETE at every chance. After
  // command n the next one waits until compensation may run again and then
  // n super-blocks more, so that one of them meets a compensation DELETE
  // still pending in the lanes.
  task automatic test_sched_comp();
    logic [31:0] status;
    logic [31:0] value;
    int count;
    int block;
    int starts;
    int targets [0:7];
    int issued;
    int now;
    real deadline;
    bit ok;
    sched_link_up(1000);
    apb_write(link_reg(0, FILL_BAND), 32'h0000_0800);
    apb_read(link_reg(0, LINK_STATUS), status);
    count_after_start(0, count, block, starts);
    ok = 1;
    issued = 0;
    for (int n = 0; n < 8 && ok; n++) begin
      now = count + evt_sb[0] - starts;
      targets[n] = now + 4;
      if (n == 1 && $test$plusargs("sched_passed"))
        targets[n] = now - 1;
      apb_write(link_reg(0, SCHED_SB), 32'(targets[n]));
      apb_write(link_reg(0, SCHED_CMD), {12'd0, 4'hF, 8'd1, 5'd0, 3'(OP_DELETE)});
      issued++;
      deadline = $realtime + 8.0 * block_ns(0);
      do
        apb_read(link_reg(0, SCHED_CMD), value);
      while (value[31] && $realtime < deadline);
      now = count + evt_sb[0] - starts;
      if (targets[n] + 4 + n > now)
        sb_starts(0, targets[n] + 4 + n - now);
      sched_outcome(0, status, $sformatf("scheduled DELETE %0d of 8", issued), ok);
    end
    lsi_checker::note($sformatf("link 0: %0d scheduled DELETE commands, %0d fill changes seen", issued,
                                lsi_checker::compensations[0]));
    sched_pins_past(block + targets[issued - 1] + 1 - count);
    for (int n = 0; n < issued; n++)
      if (!(n == 1 && $test$plusargs("sched_passed")))
        sched_fill(0, block + targets[n] + 1 - count, -1, "DELETE", targets[n]);
  endtask

  // super-block count of a lane, waited for until it is at least count
  task automatic sb_count_reached(int lane, int count, real limit_ns);
    logic [31:0] value;
    real deadline;
    deadline = $realtime + limit_ns;
    do
      apb_read(lane_reg(lane, SB_COUNT), value);
    while ($signed(16'(value[15:0] - 16'(count))) < 0 && $realtime < deadline);
    if ($signed(16'(value[15:0] - 16'(count))) < 0)
      lsi_checker::fail($sformatf("lane %0d: SB_COUNT %0d after %0.0f ns, waiting for %0d", lane, value[15:0], limit_ns,
                                  count));
  endtask

  // the scheduled command has left the sequencer
  task automatic sched_sent(int link, real limit_ns);
    logic [31:0] value;
    real deadline;
    deadline = $realtime + limit_ns;
    do
      apb_read(link_reg(link, SCHED_CMD), value);
    while (value[31] && $realtime < deadline);
    if (value[31])
      lsi_checker::fail($sformatf("link %0d: SCHED_CMD still pending after %0.0f ns", link, limit_ns));
  endtask

  // the IMPAIR whose super-block is still in the bank has not reached the pins
  task automatic impair_in_bank(int link, string what);
    for (int k = 0; k < 4; k++)
      if (!lsi_checker::impair_pending[4 * link + k])
        lsi_checker::fail($sformatf("lane %0d: the IMPAIR reached the Tx pins before %s", 4 * link + k, what));
  endtask

  // FRL with codewords of 99 slots, one block per super-block and delays of
  // base to base + spread characters, so a super-block that the read side
  // has passed stays in the bank for about base / 100 more
  task automatic deep_link_up(int link, int rate, int base, int spread);
    sb_frl = 1;
    bad_parity = 0;
    for (int k = 0; k < 4; k++)
      lsi_checker::delay_chars[4 * link + k] = base + lsi_checker::random(spread + 1);
    random_leads(link, 4, 1);
    link_up(link, rate, 0, 0, 0, 1, 0);
    link_ready(link, 1);
    delays_covered(link);
    data_only();
    link_window(link, 8);
  endtask

  // An IMPAIR read while its super-block is still in the bank, then a link
  // restart that flushes the bank. The lanes keep the IMPAIR, so its moved
  // SR and its corrupted parity both hold from the new data start.
  // +restart_plain expects the stream unimpaired.
  task automatic test_impair_restart();
    logic [31:0] setting;
    logic [31:0] value;
    int target;
    int errors_before;
    real super_block;
    setting = 32'h5AA5_0306;
    deep_link_up(0, RATE_FRL12, 1500, 500);
    super_block = block_ns(0);
    impair(0, 4'hF, setting, command_ahead(0));
    apb_read(link_reg(0, SCHED_SB), value);
    target = int'(value[15:0]);
    sched_sent(0, 20.0 * super_block);
    sb_count_reached(0, target + 4, 20.0 * super_block);
    impair_in_bank(0, "the restart");
    lsi_checker::note($sformatf("link 0: IMPAIR %08h for super-block %0d read, restart at SB_COUNT %0d or later", setting,
                                target, target + 4));
    lsi_checker::set_strict(0, 0);
    for (int k = 0; k < 4; k++) begin
      lsi_checker::restart_lane(k);
      lsi_checker::impair_now[k] = $test$plusargs("restart_plain") ? 32'd0 : setting;
      lsi_checker::impair_pending[k] = 0;
    end
    link_enable(0, 1, 4'hF, 1);
    for (int k = 0; k < 4; k++)
      lsi_checker::last_refusal[k] = "none";
    errors_before = lsi_checker::errors;
    link_restarted(0);
    link_errors_clean(0);
    for (int k = 0; k < 4; k++)
      if (!lsi_checker::confirmed[k])
        lsi_checker::fail($sformatf("lane %0d: no block after the restart fits IMPAIR %08h, the last refused at %s", k,
                                    lsi_checker::impair_now[k], lsi_checker::last_refusal[k]));
    if (lsi_checker::errors != errors_before)
      lsi_checker::fail_shown($sformatf("link 0: %0d errors after the restart, with IMPAIR %08h of super-block %0d in force",
                                        lsi_checker::errors - errors_before, lsi_checker::impair_now[0], target));
  endtask

  // IMPAIR A (corrupted parity, moved SR) for super-block s, then IMPAIR B
  // (recomputed parity) once the read side has applied A and s is still in
  // the bank. Each takes effect from its own super-block. +newer_replaces
  // expects B in place of A.
  task automatic test_impair_newer();
    logic [31:0] first_setting;
    logic [31:0] second_setting;
    logic [31:0] value;
    int first_target;
    int second_target;
    int first;
    int last;
    int errors_before;
    bit pending;
    real super_block;
    real deadline;
    first_setting = 32'h5AA5_0306;
    second_setting = 32'h0000_0305;
    deep_link_up(0, RATE_FRL12, 1500, 500);
    super_block = block_ns(0);
    errors_before = lsi_checker::errors;
    impair(0, 4'hF, first_setting, command_ahead(0));
    apb_read(link_reg(0, SCHED_SB), value);
    first_target = int'(value[15:0]);
    sched_sent(0, 20.0 * super_block);
    sb_count_reached(0, first_target + 2, 20.0 * super_block);
    impair_in_bank(0, "the second IMPAIR");

    for (int k = 0; k < 4; k++)
      apb_write(lane_reg(k, IMPAIR_CFG), second_setting);
    schedule(0, OP_IMPAIR, 0, 4'hF, 5, first, last);
    for (int k = 0; k < 4; k++)
      if ($test$plusargs("newer_replaces"))
        lsi_checker::expect_impair(k, second_setting, first, last);
      else
        lsi_checker::expect_impair_after(k, second_setting, first, last);
    apb_read(link_reg(0, SCHED_SB), value);
    second_target = int'(value[15:0]);
    lsi_checker::note($sformatf("link 0: IMPAIR %08h for super-block %0d, then %08h for %0d", first_setting, first_target,
                                second_setting, second_target));

    // each reaches the pins
    deadline = $realtime + real'(max_delay(0)) * char_time_ns(RATE_FRL12) + 30.0 * super_block;
    for (int round = 0; round < 2; round++) begin
      do begin
        #100.0;
        pending = 0;
        for (int k = 0; k < 4; k++)
          if (lsi_checker::impairs_waiting(k) > 0 || (round == 1 && lsi_checker::impair_pending[k]))
            pending = 1;
      end while (pending && $realtime < deadline);
      if (pending) begin
        lsi_checker::fail($sformatf("link 0: IMPAIR %08h not applied at the Tx pins",
                                    round == 0 ? first_setting : second_setting));
      end else begin
        for (int k = 0; k < 4; k++)
          if (lsi_checker::impair_applied[k] != lsi_checker::impair_applied[0])
            lsi_checker::fail($sformatf("lane %0d took IMPAIR %08h at block %0d, lane 0 at %0d", k,
                                        round == 0 ? first_setting : second_setting, lsi_checker::impair_applied[k],
                                        lsi_checker::impair_applied[0]));
        lsi_checker::note($sformatf("link 0: IMPAIR %08h at the Tx pins from block %0d",
                                    round == 0 ? first_setting : second_setting, lsi_checker::impair_applied[0]));
      end
    end
    link_window(0, 8);
    link_errors_clean(0);
    if (lsi_checker::errors != errors_before)
      lsi_checker::fail_shown($sformatf("link 0: %0d errors at the Tx pins with IMPAIR %08h for super-block %0d and %08h for %0d",
                                        lsi_checker::errors - errors_before, first_setting, first_target, second_setting,
                                        second_target));
  endtask

  // FRL blocks shorter than a codeword have no parity characters, so an
  // IMPAIR with parity recomputed or corrupted only moves their SR. Link 0
  // runs 95-slot and link 1 98-slot blocks, or +short_block0 and +short_block1.
  task automatic test_parity_short();
    int lengths [0:1];
    lengths = '{95, 98};
    void'($value$plusargs("short_block0=%d", lengths[0]));
    void'($value$plusargs("short_block1=%d", lengths[1]));
    sb_frl = 1;
    bad_parity = 0;
    for (int link = 0; link < 2; link++) begin
      random_delays(link, 20);
      random_leads(link, 4, 1);
      frl_block = lengths[link];
      link_up(link, RATE_FRL12, 0, 0, 0, 1, 0);
    end
    frl_block = 99;
    link_ready(0, 1);
    link_ready(1, 1);
    data_only();
    fork
      link_window(0, 8);
      link_window(1, 8);
    join
    impair(0, 4'hF, 32'h0000_0305, command_ahead(0));
    impair(1, 4'hF, 32'h5AA5_0206, command_ahead(1));
    fork
      impair_settled(0, 4'hF, 20.0 * block_ns(0));
      impair_settled(1, 4'hF, 20.0 * block_ns(4));
    join
    fork
      link_window(0, 12);
      link_window(1, 12);
    join
    link_errors_clean(0);
    link_errors_clean(1);
    for (int link = 0; link < 2; link++)
      lsi_checker::note($sformatf("link %0d: blocks of %0d slots, %0d blocks seen on lane %0d", link, lengths[link],
                                  lsi_checker::blocks_seen[4 * link], 4 * link));
  endtask

  // core_rst_n asserted at each half core cycle of an ID read, from its
  // setup phase on, for 16 to 23 core cycles. The read waits for the reset
  // and returns the ID, and the SCRATCH write and read after it see only
  // their own transfers. +expect_id plants a wrong ID.
  task automatic test_apb_reset_read();
    logic [31:0] expected;
    logic [31:0] value;
    bit error;
    int steps;
    int wrong;
    real earliest;
    real latest;
    expected = 32'h4C53_0001;
    steps = 120;
    void'($value$plusargs("expect_id=%h", expected));
    void'($value$plusargs("reset_steps=%d", steps));
    wrong = 0;
    earliest = -1.0;
    latest = -1.0;
    for (int step = 0; step < steps; step++) begin
      real offset;
      int cycles;
      offset = real'(step) * core_period / 2.0;
      cycles = CORE_RESET_CYCLES + step % 8;
      @(posedge pclk);
      fork
        apb_access(0, REG_ID, 32'd0, 4'h0, value, error);
        begin
          #(offset);
          core_rst_n = 0;
          repeat (cycles) @(posedge core_clk);
          core_rst_n <= 1;
        end
      join
      if (error || value !== expected) begin
        wrong++;
        if (earliest < 0.0)
          earliest = offset;
        latest = offset;
        lsi_checker::fail($sformatf("read of ID with core_rst_n low from %0.3f ns into the access for %0d cycles returned %08h, pslverr %0d",
                                    offset, cycles, value, error));
      end
      repeat (2) @(posedge pclk);
      apb_write(REG_SCRATCH, 32'hA500_0000 + 32'(step));
      apb_expect(REG_SCRATCH, 32'hA500_0000 + 32'(step), 32'hFFFF_FFFF);
    end
    if (wrong > 0)
      lsi_checker::fail_shown($sformatf("%0d of %0d reset placements over an ID read returned a wrong response, from %0.3f to %0.3f ns",
                                        wrong, steps, earliest, latest));
    else
      lsi_checker::note($sformatf("%0d reset placements over an ID read, every one answered with the ID", steps));
  endtask

  // Super-block counts of a link's lanes from their strobes, tied to one
  // SB_COUNT read of the reference lane right after its super-block start.
  // When the read is done every lane has passed that start and none has
  // reached the next, since the Rx skew is a few slots and the super-block
  // about 100.
  int count_base [0:7];

  function automatic int strobe_count(int lane);
    return count_base[lane] + evt_sb[lane];
  endfunction

  task automatic counts_from_strobes(int link, output int count, output int block);
    int starts;
    count_after_start(4 * link, count, block, starts);
    count_base[4 * link] = count - starts;
    for (int k = 1; k < 4; k++)
      count_base[4 * link + k] = count - evt_sb[4 * link + k];
  endtask

  task automatic strobe_counts_reached(int link, int count);
    for (int k = 0; k < 4; k++)
      if (strobe_count(4 * link + k) < count)
        sb_starts(4 * link + k, count - strobe_count(4 * link + k));
  endtask

  // IMPAIRs on link 1, +impairs of them (6) for super-blocks +impair_spacing
  // apart (6), with bank delays of 3,300 to 4,000 characters (33 to 40
  // super-blocks of about 100 slots), so that many wait in the banks at
  // once. A lane holds one IMPAIR until its read side applies it, and the
  // sequencer forwards a command within 3 super-blocks of its count at once,
  // so SCHED_CMD and every IMPAIR_CFG of an IMPAIR are written only after
  // each lane's read side has taken the one before: its super-block start
  // counted, then the elastic level in slots. Every IMPAIR must hold at the
  // Tx pins from its own super-block, markers and parity, with no drop and
  // no restart. +impair_later expects each one a super-block late,
  // +impair_passed gives the fourth a count already passed, which the lanes
  // drop, and +waiting_least sets the fewest IMPAIRs that a lane must hold
  // waiting at once.
  localparam int IMPAIRS = 6;
  localparam int IMPAIR_SPACING = 6;

  // Parity mode 1 or 2, an SR or SB move of 1 to 8 characters, and
  // character 94 other than under the setting before, so every change shows
  // at the pins. Mode 1 leaves the payload of character 94 to the remainder.
  function automatic logic [32:0] character_94(logic [31:0] setting);
    if (setting[1:0] == 2'd0)
      return {1'b1, 32'd0};
    return {1'b0, 16'd0, setting[1:0] == 2'd2 ? setting[31:16] : 16'd0};
  endfunction

  function automatic logic [31:0] impair_setting(logic [31:0] previous);
    logic [31:0] setting;
    do begin
      setting = '0;
      setting[1:0] = 2'(1 + lsi_checker::random(2));
      setting[3:2] = 2'(1 + lsi_checker::random(3));
      setting[15:8] = 8'(1 + lsi_checker::random(8));
      if (setting[1:0] == 2'd2)
        setting[31:16] = 16'(lsi_checker::random(65536));
    end while (character_94(setting) == character_94(previous));
    return setting;
  endfunction

  // Super-blocks of a lane's read side that carry an IMPAIR not yet seen at
  // its Tx pins. The read side is taken to have applied one once the lane's
  // count has passed its super-block, or has reached it a read lag ago.
  int impair_targets [$];
  real read_lag_ns;

  function automatic int impairs_in_bank(int lane);
    int unread;
    unread = 0;
    foreach (impair_targets[i])
      if (impair_targets[i] > strobe_count(lane)
          || (impair_targets[i] == strobe_count(lane) && $realtime - evt_sb_time[lane] < read_lag_ns))
        unread++;
    return lsi_checker::impairs_waiting(lane) + int'(lsi_checker::impair_pending[lane]) - unread;
  endfunction

  // every lane's read side past the start of a super-block
  task automatic read_sides_passed(int link, int count);
    real ready_at;
    strobe_counts_reached(link, count);
    ready_at = 0.0;
    for (int k = 0; k < 4; k++)
      if (strobe_count(4 * link + k) == count && evt_sb_time[4 * link + k] + read_lag_ns > ready_at)
        ready_at = evt_sb_time[4 * link + k] + read_lag_ns;
    if (ready_at > $realtime)
      #(ready_at - $realtime);
  endtask

  task automatic impair_outcome(int n, int impairs, int target, int accepted, int events);
    if (accepted >= target || events != 0)
      lsi_checker::fail($sformatf("link 1 after IMPAIR %0d of %0d for super-block %0d, accepted at count %0d: %0d error events on lanes 4 to 7",
                                  n + 1, impairs, target, accepted, events));
  endtask

  function automatic int link_error_events(int link, int from [0:3]);
    int events;
    events = 0;
    for (int k = 0; k < 4; k++)
      events += evt_error[4 * link + k] - from[k];
    return events;
  endfunction

  task automatic test_impair_six();
    logic [31:0] settings [];
    logic [31:0] status_before;
    logic [31:0] status;
    logic [31:0] value;
    string name;
    int impairs;
    int spacing;
    int rate;
    int count;
    int block;
    int late;
    int targets [];
    int accepted [];
    int errors_before;
    int events_before [0:3];
    int drops;
    int unseen;
    int level;
    int waiting;
    int waiting_most [0:3];
    int waiting_least [0:3];
    int least;
    bit watching;
    real super_block;
    real bank_super_blocks;
    real deadline;

    impairs = IMPAIRS;
    spacing = IMPAIR_SPACING;
    void'($value$plusargs("impairs=%d", impairs));
    void'($value$plusargs("impair_spacing=%d", spacing));
    if (impairs < 1 || spacing < 1) begin
      lsi_checker::fail($sformatf("%0d IMPAIRs %0d super-blocks apart cannot run", impairs, spacing));
      return;
    end
    settings = new[impairs];
    targets = new[impairs];
    accepted = new[impairs];
    settings[0] = impair_setting(32'd0);
    for (int n = 1; n < impairs; n++)
      settings[n] = impair_setting(settings[n - 1]);
    if (!$value$plusargs("rate=%s", name))
      name = "frl12";
    rate = rate_from_name(name);
    late = $test$plusargs("impair_later") ? 1 : 0;
    deep_link_up(1, rate, 3300, 700);
    for (int k = 4; k < 8; k++)
      apb_write(lane_reg(k, DROP_CNT), 32'h1);
    apb_read(link_reg(1, LINK_STATUS), status_before);

    // read lag from the elastic levels, which hold without a clock offset
    level = 0;
    for (int k = 4; k < 8; k++) begin
      lane_status(k, value);
      if (int'(value[14:8]) > level)
        level = int'(value[14:8]);
    end
    read_lag_ns = real'(level + 4) * char_time_ns(rate) + 8.0 * core_period;
    errors_before = lsi_checker::errors;
    for (int k = 0; k < 4; k++)
      events_before[k] = evt_error[4 + k];
    super_block = block_ns(4);

    // IMPAIRs waiting on each lane, sampled every core cycle until the
    // first error, because a broken stream shows no IMPAIR at the pins
    impair_targets.delete();
    waiting_most = '{0, 0, 0, 0};
    watching = 1;
    fork
      begin
        int sample;
        while (watching && lsi_checker::errors == errors_before) begin
          @(posedge core_clk);
          for (int k = 0; k < 4; k++) begin
            sample = impairs_in_bank(4 + k);
            if (sample > waiting_most[k])
              waiting_most[k] = sample;
          end
        end
      end
    join_none

    counts_from_strobes(1, count, block);
    targets[0] = count + 4;
    apb_write(link_reg(1, SCHED_SB), 32'(targets[0]));
    for (int n = 0; n < impairs; n++) begin
      if (n > 0)
        read_sides_passed(1, targets[n - 1]);
      apb_write(link_reg(1, SCHED_CMD), {12'd0, 4'hF, 8'd0, 5'd0, 3'(OP_IMPAIR)});
      accepted[n] = strobe_count(4);
      impair_targets.push_back(targets[n]);
      for (int k = 4; k < 8; k++)
        lsi_checker::expect_impair_after(k, settings[n], block + targets[n] - count + late,
                                         block + targets[n] - count + late);
      for (int k = 4; k < 8; k++)
        apb_write(lane_reg(k, IMPAIR_CFG), settings[n]);
      lsi_checker::note($sformatf("link 1: IMPAIR %0d of %0d, %08h for super-block %0d (block %0d), accepted at count %0d",
                                  n + 1, impairs, settings[n], targets[n], block + targets[n] - count, accepted[n]));
      for (int k = 4; k < 8; k++)
        if (accepted[n] < targets[n] && strobe_count(k) >= targets[n])
          lsi_checker::fail($sformatf("lane %0d at count %0d before IMPAIR_CFG of IMPAIR %0d of %0d for super-block %0d was written: the register writes fall behind at %0d super-blocks apart",
                                      k, strobe_count(k), n + 1, impairs, targets[n], spacing));
      impair_outcome(n, impairs, targets[n], accepted[n], link_error_events(1, events_before));
      if (n + 1 < impairs) begin
        targets[n + 1] = targets[n] + spacing;
        if (n + 1 == 3 && $test$plusargs("impair_passed"))
          targets[n + 1] = strobe_count(4) - 1;
        apb_write(link_reg(1, SCHED_SB), 32'(targets[n + 1]));
      end
    end
    strobe_counts_reached(1, targets[impairs - 1] + 1);

    // each reaches the pins in turn
    deadline = $realtime + real'(max_delay(1)) * char_time_ns(rate) + 8.0 * super_block;
    do begin
      #100.0;
      unseen = 0;
      for (int k = 4; k < 8; k++)
        unseen += lsi_checker::impairs_waiting(k) + int'(lsi_checker::impair_pending[k]);
    end while (unseen > 0 && $realtime < deadline);
    watching = 0;
    link_window(1, 8);
    link_errors_clean(1);
    drops = 0;
    for (int k = 4; k < 8; k++) begin
      apb_read(lane_reg(k, DROP_CNT), value);
      drops += int'(value[15:0]);
    end
    apb_read(link_reg(1, LINK_STATUS), status);
    if (status[2:0] != 3'(STATE_RUN) || status[31:24] != status_before[31:24])
      lsi_checker::fail($sformatf("link 1 after %0d IMPAIRs: LINK_STATUS %08h, %08h before", impairs, status,
                                  status_before));

    // the fewest waiting at once: every IMPAIR of a bank's delay, less a
    // super-block for the read lag and the one at the pins
    for (int k = 0; k < 4; k++) begin
      bank_super_blocks = real'(lsi_checker::delay_chars[4 + k]) / real'(block_chars(lane_cfg[4 + k]) + 2);
      waiting_least[k] = int'($floor((bank_super_blocks - 2.0) / real'(spacing))) + 1;
      if (waiting_least[k] > impairs)
        waiting_least[k] = impairs;
      if ($value$plusargs("waiting_least=%d", least))
        waiting_least[k] = least;
      lsi_checker::note($sformatf("lane %0d delay %0d: at most %0d IMPAIRs waiting at once, at least %0d expected",
                                  4 + k, lsi_checker::delay_chars[4 + k], waiting_most[k], waiting_least[k]));
      if (waiting_most[k] < waiting_least[k])
        lsi_checker::fail($sformatf("lane %0d: at most %0d IMPAIRs waiting in the bank at once, fewer than %0d",
                                    4 + k, waiting_most[k], waiting_least[k]));
    end
    waiting = 0;
    for (int k = 0; k < 4; k++)
      if (waiting_most[k] > waiting)
        waiting = waiting_most[k];
    lsi_checker::note($sformatf("link 1: at most %0d IMPAIRs waiting at once in one bank", waiting));

    if (lsi_checker::errors != errors_before || unseen > 0 || drops > 0)
      lsi_checker::fail_shown($sformatf("link 1: %0d errors at the Tx pins with %0d IMPAIRs for super-blocks %0d to %0d, %0d lane IMPAIRs not seen there, DROP_CNT %0d over the lanes",
                                        lsi_checker::errors - errors_before, impairs, targets[0], targets[impairs - 1],
                                        unseen, drops));
    else
      lsi_checker::note($sformatf("link 1: %0d IMPAIRs for super-blocks %0d to %0d, %0d apart, each at the Tx pins from its own, delays up to %0d characters",
                                  impairs, targets[0], targets[impairs - 1], spacing, max_delay(1)));
  endtask

  // Super-blocks of blocks of length slots in slots: the shortest with the
  // fill after each block, the longest with the extra fill of every fourth
  // gap as well. Both links take the fill of link 0 here.
  function automatic int sb_slots_least(int length, int blocks);
    return blocks * (length + gap_fill[0]);
  endfunction

  function automatic int sb_slots_most(int length, int blocks);
    return sb_slots_least(length, blocks) + gap_fill_extra[0] * ((blocks + 3) / 4);
  endfunction

  // The Rx skew limit of the count check is the smaller of 22 slots and
  // S/2 - 1 slots, with S the shortest super-block.
  function automatic int skew_limit(int length, int blocks);
    int half;
    half = sb_slots_least(length, blocks) / 2 - 1;
    return half < 22 ? half : 22;
  endfunction

  function automatic string skew_case(int lane, int late_slots, int length, int blocks);
    int least;
    int most;
    least = sb_slots_least(length, blocks);
    most = sb_slots_most(length, blocks);
    return $sformatf("lane %0d late by %0d slots (limit %0d) at BLOCK_LEN %0d, SB_BLOCKS %0d, S = %0s slots", lane,
                     late_slots, skew_limit(length, blocks), length, blocks,
                     least == most ? $sformatf("%0d", least) : $sformatf("%0d to %0d", least, most));
  endfunction

  // The link's other three lanes arrive within 20 bits of one another, one
  // of them at the earliest phase, and the late lane late_slots characters
  // after that one.
  task automatic skew_lanes(int link, int late_lane, int late_slots);
    int earliest;
    real bit_ns;
    bit_ns = word_period_ns(RATE_FRL12) / 20.0;
    earliest = (late_lane + 1 + lsi_checker::random(3)) % 4;
    for (int k = 0; k < 4; k++) begin
      lead[4 * link + k] = 0;
      rx_phase[4 * link + k] = k == earliest ? 0.0 : random_ns(19.0 * bit_ns);
    end
    lead[4 * link + late_lane] = late_slots;
    rx_phase[4 * link + late_lane] = 0.0;
  endtask

  // Start bound, from the LINK_CTRL write, in slots at FRL 12 Gb/s, with
  // super-blocks of at most P slots. The lanes lock within 64 characters,
  // the late lane's lead and four super-blocks (a tracker locks SB_BLOCKS +
  // 2 blocks after its first SB or SR marker at most), and the sequencer
  // measures two reference periods. A count try takes at most 6P + 30
  // slots: a period to place the lanes, up to one more to the load point,
  // the 41-cycle guard (24.3 slots, more than a period at P = 16), the next
  // start of every lane and half a period to the compare. The launch
  // measures 66 flags and checks 80, 7 slots apart with 50 slots of path
  // each, and ARM waits up to four super-blocks for count c and GO 40
  // slots. A failed launch check is not allowed for. 300 ns more covers the
  // LINK_STATUS polls. A start with one count try takes about 1,550 slots
  // at 28-slot super-blocks, so four tries leave room for about three more.
  function automatic real start_bound_ns(int length, int blocks, int late_slots, int tries);
    int period;
    int slots;
    period = sb_slots_most(length, blocks);
    slots = 64 + late_slots + 6 * period + tries * (6 * period + 30) + (66 + 80) * 7 + 100 + 4 * period + 40;
    return real'(slots) * char_time_ns(RATE_FRL12) + 300.0;
  endfunction

  // The run state within the bound, with fewer count mismatches than tries
  // and no start failure. The start fails as soon as the mismatches reach
  // tries.
  task automatic start_within(int link, string what, real enabled_ns, real bound_ns, int tries,
                              logic [31:0] status_before, output bit ok);
    logic [31:0] status;
    int mismatches;
    do begin
      apb_read(link_reg(link, LINK_STATUS), status);
      ok = status[2:0] == 3'(STATE_RUN) && status[8] && status[9];
      mismatches = int'(status[23:16]) - int'(status_before[23:16]);
      if (!ok && mismatches < tries)
        #100.0;
    end while (!ok && mismatches < tries && $realtime < enabled_ns + bound_ns);
    if (mismatches >= tries) begin
      ok = 0;
      lsi_checker::fail($sformatf("link %0d, %s: count mismatches went from %0d to %0d by %0.0f ns after the enable, %s, LINK_STATUS %08h",
                                  link, what, status_before[23:16], status[23:16], $realtime - enabled_ns,
                                  tries == 1 ? "no count mismatch allowed" : $sformatf("%0d count tries allowed", tries),
                                  status));
    end else if (!ok || status[31:24] != status_before[31:24]) begin
      ok = 0;
      lsi_checker::fail($sformatf("link %0d, %s: outside the start bound of %0.0f ns for %0d count tries, LINK_STATUS %08h after %0.0f ns, %08h before",
                                  link, what, bound_ns, tries, status, $realtime - enabled_ns, status_before));
    end else begin
      lsi_checker::note($sformatf("link %0d, %s: running %0.0f ns after the enable (bound %0.0f ns), %0d count mismatches",
                                  link, what, $realtime - enabled_ns, bound_ns, mismatches));
    end
  endtask

  task automatic skew_started(int link, string what, real enabled_ns, real bound_ns, int tries,
                              logic [31:0] status_before);
    bit ok;
    start_within(link, what, enabled_ns, bound_ns, tries, status_before, ok);
    if (!ok)
      return;
    link_ready(link, 1);
    delays_covered(link);
    link_window(link, 16);
    link_errors_clean(link);
  endtask

  // Rx skew near the count check's limit on links at FRL 12 Gb/s with short
  // super-blocks. Each round starts both links anew, each with its own block
  // length and late lane, the reference lane among them. The blocks are 26
  // to 45 slots, one a super-block, with one or two fill slots after each,
  // and the late lane is at the limit or up to three slots short of it.
  // With +no_fill the source sends no fill, the super-blocks are 16, 22, 17,
  // 23, 16 (two blocks of 8), 46, 99 and 16 slots and the late lane is at
  // the limit. Both links must start within the bound and pass the usual
  // end-to-end checks. +count_tries (4) is the number of count tries that a
  // start may take. +block_len, +sb_blocks, +late_lane and +late_slots run
  // one round on link 0 alone, +late_blocks gives the late lane its own
  // SB_BLOCKS, and +start_bound_ns replaces the bound.
  task automatic test_count_skew();
    int lengths [0:7];
    int sb_counts [0:7];
    int late_lanes [0:7];
    int short_of_limit [0:7];
    int rounds;
    int links;
    int tries;
    int late_blocks;
    int length [0:1];
    int blocks [0:1];
    int late_lane [0:1];
    int late_slots [0:1];
    real bound [0:1];
    real enabled [0:1];
    logic [31:0] status_before [0:1];
    string what [0:1];
    bit single;
    bit no_fill;
    tries = 4;
    void'($value$plusargs("count_tries=%d", tries));
    no_fill = $test$plusargs("no_fill");
    if (no_fill) begin
      gap_fill = '{0, 0};
      gap_fill_extra = '{0, 0};
      fill_band = 32'h0000_4000;
    end
    if ($test$plusargs("phase_steps")) begin
      count_skew_phases(tries);
      return;
    end
    if ($test$plusargs("restart_steps")) begin
      count_skew_restarts(tries);
      return;
    end
    if (no_fill) begin
      lengths = '{16, 22, 17, 23, 8, 46, 99, 16};
      sb_counts = '{1, 1, 1, 1, 2, 1, 1, 1};
      late_lanes = '{1, 0, 2, 3, 0, 1, 3, 0};
      short_of_limit = '{0, 0, 0, 0, 0, 0, 0, 0};
    end else begin
      lengths = '{26, 30, 32, 34, 35, 29, 44, 45};
      sb_counts = '{1, 1, 1, 1, 1, 1, 1, 1};
      late_lanes = '{2, 0, 0, 2, 3, 1, 2, 0};
      short_of_limit = '{1, 1, 1, 0, 1, 0, 1, 1};
    end
    single = $test$plusargs("block_len") || $test$plusargs("late_lane") || $test$plusargs("late_slots")
          || $test$plusargs("sb_blocks");
    if (single) begin
      lengths[0] = 26;
      sb_counts[0] = 1;
      late_lanes[0] = 2;
      void'($value$plusargs("block_len=%d", lengths[0]));
      void'($value$plusargs("sb_blocks=%d", sb_counts[0]));
      void'($value$plusargs("late_lane=%d", late_lanes[0]));
      short_of_limit[0] = no_fill ? 0 : 1;
      if ($value$plusargs("late_slots=%d", late_slots[0]))
        short_of_limit[0] = skew_limit(lengths[0], sb_counts[0]) - late_slots[0];
    end
    rounds = single ? 1 : 4;
    links = single ? 1 : 2;
    bad_parity = 0;
    for (int round = 0; round < rounds; round++) begin
      for (int link = 0; link < links; link++) begin
        length[link] = lengths[2 * round + link];
        blocks[link] = sb_counts[2 * round + link];
        late_lane[link] = late_lanes[2 * round + link];
        late_slots[link] = skew_limit(length[link], blocks[link]) - short_of_limit[2 * round + link];
        bound[link] = start_bound_ns(length[link], blocks[link], late_slots[link], tries);
        void'($value$plusargs("start_bound_ns=%f", bound[link]));
        what[link] = skew_case(4 * link + late_lane[link], late_slots[link], length[link], blocks[link]);
        lsi_checker::set_strict(link, 0);
        frl_block = length[link];
        sb_frl = blocks[link];
        for (int k = 0; k < 4; k++)
          lane_sb_blocks[4 * link + k] = 0;
        if ($value$plusargs("late_blocks=%d", late_blocks))
          lane_sb_blocks[4 * link + late_lane[link]] = late_blocks;
        random_delays(link, 20);
        skew_lanes(link, late_lane[link], late_slots[link]);
        apb_read(link_reg(link, LINK_STATUS), status_before[link]);
        link_up(link, RATE_FRL12, 0, 0, 0, 1, round > 0);
        enabled[link] = $realtime;
      end
      frl_block = 99;
      sb_frl = 1;
      fork
        skew_started(0, what[0], enabled[0], bound[0], tries, status_before[0]);
        if (links > 1)
          skew_started(1, what[1], enabled[1], bound[1], tries, status_before[1]);
      join
    end
  endtask

  // APB writes and reads that meet a core reset, on read-write registers of
  // the global block, a link, a lane and a link's delay, each written with a
  // value unlike its reset value
  typedef struct {
    logic [11:0] address;
    logic [31:0] reset;
    logic [31:0] mask;
  } rw_register_t;

  localparam real PCLK_PERIOD_NS = 10.0;

  function automatic rw_register_t reset_register(int n);
    case (n % 4)
      0: return '{REG_SCRATCH, 32'h0000_0000, 32'hFFFF_FFFF};
      1: return '{link_reg(1, FILL_BAND), 32'h0000_2818, 32'h0000_FFFF};
      2: return '{lane_reg(5, BLOCK_CFG), 32'h0000_0463, 32'h0000_0FFF};
      default: return '{link_reg(0, DELAY_0 + 12'h00C), 32'h0000_0000, 32'h0000_3FFF};
    endcase
  endfunction

  // BLOCK_LEN keeps bit 4, so BLOCK_CFG stays at 16 slots or more
  function automatic logic [31:0] reset_written(int n);
    rw_register_t r;
    logic [31:0] value;
    r = reset_register(n);
    value = (32'h5AC3_96E1 ^ (32'(n) * 32'h0107_1D2B)) & r.mask;
    if (n % 4 == 2)
      value = value | 32'h0000_0010;
    if (value == r.reset)
      value = value ^ 32'h0000_0001;
    return value;
  endfunction

  // One access whose setup phase starts at the third pclk edge from now,
  // with core_rst_n low from offset ns after that edge (before it where
  // negative, by up to two pclk periods) for cycles core cycles, or no
  // reset where cycles is 0. Returns the edge that completed it and the
  // span of the reset.
  task automatic access_across_reset(bit write, logic [11:0] address, logic [31:0] value, real offset, int cycles,
                                     output logic [31:0] rdata, output bit error, output int access_cycles,
                                     output real ready_at, output real reset_from, output real reset_to);
    real setup_at;
    reset_from = -1.0;
    reset_to = -1.0;
    @(posedge pclk);
    fork
      begin
        repeat (2) @(posedge pclk);
        setup_at = $realtime;
        apb_access(write, address, value, 4'hF, rdata, error);
        ready_at = $realtime;
      end
      if (cycles > 0) begin
        #(2.0 * PCLK_PERIOD_NS + offset);
        core_rst_n = 0;
        reset_from = $realtime;
        repeat (cycles) @(posedge core_clk);
        core_rst_n <= 1;
        reset_to = $realtime;
      end
    join
    access_cycles = int'((ready_at - setup_at) / PCLK_PERIOD_NS) - 1;
  endtask

  // An access that the core carried out before the reset completes in its
  // usual time. Any other waits with apb_pready low until the reset has
  // ended. +ready_never_in_reset holds the first to that too.
  task automatic reset_access_timing(string what, bit carried, int access_cycles, int most_cycles, real ready_at,
                                     real reset_from, real reset_to);
    if (carried && access_cycles > most_cycles)
      lsi_checker::fail($sformatf("%s, carried out before the reset: %0d access-phase cycles, more than %0d", what,
                                  access_cycles, most_cycles));
    if ((!carried || $test$plusargs("ready_never_in_reset")) && ready_at >= reset_from && ready_at <= reset_to)
      lsi_checker::fail($sformatf("%s: apb_pready high at %0.3f ns, while core_rst_n was low from %0.3f to %0.3f ns",
                                  what, ready_at, reset_from, reset_to));
    else if (!carried && ready_at < reset_from)
      lsi_checker::fail($sformatf("%s: completed at %0.3f ns, before the reset from %0.3f ns, with the outcome of an access after it",
                                  what, ready_at, reset_from));
  endtask

  // Writes of SCRATCH, FILL_BAND, BLOCK_CFG and DELAY_k, then reads of the
  // written values, with core_rst_n asserted at each half core cycle from
  // 14 ns before the setup phase to 31 ns after it, for 16 to 23 core
  // cycles and every fourth time 64. An access whose setup phase begins 7
  // core cycles or more into the reset finds the core in reset and must be
  // carried out after it. Any other was carried out before the reset where
  // a write reads back the reset value or a read returns the written value,
  // and the sweep must see both outcomes. +expect_flip, +reset_flip and
  // +access_cycles plant wrong expectations, and +meet_steps shortens the
  // sweep.
  task automatic test_apb_reset_write();
    rw_register_t r;
    logic [31:0] value;
    logic [31:0] read_back;
    logic [31:0] expect_flip;
    logic [31:0] reset_flip;
    bit error;
    bit in_reset;
    bit carried;
    int steps;
    int most_cycles;
    int access_cycles;
    int cycles;
    int carried_before [0:1];
    int in_reset_count;
    real offset;
    real ready_at;
    real reset_from;
    real reset_to;
    string what;
    expect_flip = '0;
    reset_flip = '0;
    steps = 103;
    void'($value$plusargs("expect_flip=%h", expect_flip));
    void'($value$plusargs("reset_flip=%h", reset_flip));
    void'($value$plusargs("meet_steps=%d", steps));

    // undisturbed accesses set the usual time
    most_cycles = 0;
    for (int n = 0; n < 16; n++) begin
      r = reset_register(n);
      access_across_reset(n % 2, r.address, reset_written(n), 0.0, 0, read_back, error, access_cycles, ready_at,
                          reset_from, reset_to);
      if (access_cycles > most_cycles)
        most_cycles = access_cycles;
    end
    void'($value$plusargs("access_cycles=%d", most_cycles));
    lsi_checker::note($sformatf("accesses without a reset: at most %0d access-phase cycles", most_cycles));

    carried_before = '{0, 0};
    in_reset_count = 0;
    for (int write = 1; write >= 0; write--) begin
      for (int step = 0; step < steps; step++) begin
        r = reset_register(step);
        value = reset_written(step + 7 * write);
        offset = real'(step) * core_period / 2.0 - 14.0;
        cycles = step % 4 == 3 ? 64 : CORE_RESET_CYCLES + step % 8;
        in_reset = -offset >= 7.0 * core_period;
        if (!write)
          apb_write(r.address, value);
        access_across_reset(write, r.address, value, offset, cycles, read_back, error, access_cycles, ready_at,
                            reset_from, reset_to);
        what = $sformatf("%s %03h with core_rst_n low from %0.3f ns into the access for %0d cycles",
                         write ? "write to" : "read of", r.address, offset, cycles);
        if (error)
          lsi_checker::fail($sformatf("%s: pslverr", what));

        // a read returns the written value or the reset value, and the
        // register then holds the reset value
        if (!write) begin
          carried = (read_back & r.mask) == (value & r.mask);
          if (!carried && (read_back & r.mask) != ((r.reset ^ reset_flip) & r.mask))
            lsi_checker::fail($sformatf("%s: returned %08h, neither the written %08h nor the reset value %08h", what,
                                        read_back, value, r.reset ^ reset_flip));
          apb_read(r.address, read_back);
          if ((read_back & r.mask) != ((r.reset ^ reset_flip) & r.mask))
            lsi_checker::fail($sformatf("%s: read back %08h after the reset, not the reset value %08h", what, read_back,
                                        r.reset ^ reset_flip));
        end

        // a write reads back its value or the reset value, its own value
        // where it started in the reset
        if (write) begin
          apb_read(r.address, read_back);
          carried = (read_back & r.mask) != (value & r.mask);
          if (in_reset && (read_back & r.mask) != ((value ^ expect_flip) & r.mask))
            lsi_checker::fail($sformatf("%s: read back %08h after the reset, expected the written %08h", what,
                                        read_back, (value ^ expect_flip) & r.mask));
          else if (carried && (read_back & r.mask) != ((r.reset ^ reset_flip) & r.mask))
            lsi_checker::fail($sformatf("%s: read back %08h, neither the written %08h nor the reset value %08h", what,
                                        read_back, value, r.reset ^ reset_flip));
        end

        if (in_reset && carried)
          lsi_checker::fail($sformatf("%s: carried out before a reset that had begun %0.3f ns ahead of it", what,
                                      -offset));
        if (carried)
          carried_before[write]++;
        if (in_reset)
          in_reset_count++;
        if (debug)
          lsi_checker::note($sformatf("%s: %s, %0d access-phase cycles, ready at %0.3f ns, reset %0.3f to %0.3f ns", what,
                                      carried ? "carried out before" : "after", access_cycles, ready_at, reset_from,
                                      reset_to));
        reset_access_timing(what, carried, access_cycles, most_cycles, ready_at, reset_from, reset_to);
      end
    end
    for (int write = 0; write < 2; write++) begin
      if (carried_before[write] == 0 || carried_before[write] == steps)
        lsi_checker::fail($sformatf("%0d of %0d %s placements carried out before the reset: the sweep never crosses the core's acknowledge",
                                    carried_before[write], steps, write ? "write" : "read"));
      else
        lsi_checker::note($sformatf("%0d of %0d %s placements carried out before the reset, the others after it",
                                    carried_before[write], steps, write ? "write" : "read"));
    end
    lsi_checker::note($sformatf("%0d accesses started in the reset, each carried out after it", in_reset_count));
  endtask

  // Two scheduled INSERTs one super-block apart on link 0 at FRL 12 Gb/s,
  // +pairs times (3), on super-blocks of exactly 16 slots (BLOCK_LEN 16,
  // SB_BLOCKS 1, no fill in the stream) with lane +late_lane (2) late by
  // +late_slots, the count check's limit of 7 slots unless given. The link
  // must start with no count mismatch, within the bound of one count try
  // or +start_bound_ns. The INSERTs carry 1 and 2 fill slots. The second is
  // written once the first has gone out and must wait until the last lane
  // starts the first insertion, which leaves it the least time to reach
  // every lane before the earliest one reads its super-block start. Both
  // must apply at their counts on every lane, the fill judged at the Tx
  // pins, with no drop and no restart.
  // FILL_BAND spans the whole buffer, since a compensation DELETE would find
  // no fill to remove. +second_early writes the second INSERT before the
  // first goes out, so SCHED_CMD ignores it, and +second_late writes it only
  // after the read sides have passed the first, so it does not wait.
  localparam int THIN_SLOTS = 16;

  task automatic thin_levels(string when);
    logic [31:0] value;
    int levels [0:3];
    for (int k = 0; k < 4; k++) begin
      lane_status(k, value);
      levels[k] = int'(value[14:8]);
    end
    lsi_checker::note($sformatf("link 0 %s: elastic levels %0d %0d %0d %0d", when, levels[0], levels[1], levels[2],
                                levels[3]));
  endtask

  // count_after_start for super-blocks shorter than an APB read. A read of
  // SB_COUNT can take in the next start as well, which only raises it, so
  // the count is the least of two reads that each begin within
  // +count_window_ns (2.5 ns) after a strobe, where the whole read path fits
  // before the next start.
  task automatic count_at_strobe(int lane, output int count, output int block, output int starts);
    logic [31:0] value;
    bit error;
    int reads;
    int least;
    real strobe_at;
    real after_strobe;
    real window;
    window = 2.5;
    void'($value$plusargs("count_window_ns=%f", window));
    reads = 0;
    least = 0;
    for (int attempt = 0; attempt < 40 && reads < 2; attempt++) begin
      sb_starts(lane, 1);
      strobe_at = $realtime;
      starts = evt_sb[lane];
      block = lsi_checker::rx_block_now[lane];
      @(posedge pclk);
      after_strobe = $realtime - strobe_at;
      if (after_strobe <= window) begin
        apb_access(0, lane_reg(lane, SB_COUNT), 32'd0, 4'h0, value, error);
        if (debug)
          lsi_checker::note($sformatf("lane %0d: SB_COUNT %0d begun %0.3f ns after strobe %0d", lane, value[15:0],
                                      after_strobe, starts));
        if (reads == 0 || int'(value[15:0]) - starts < least)
          least = int'(value[15:0]) - starts;
        reads++;
      end
    end
    if (reads < 2)
      lsi_checker::fail($sformatf("lane %0d: no two SB_COUNT reads began within %0.1f ns of a super-block strobe", lane,
                                  window));
    count = least + starts;
  endtask

  task automatic test_insert_thin();
    logic [31:0] status;
    logic [31:0] value;
    int pairs;
    int late_lane;
    int late_slots;
    int count;
    int block;
    int starts;
    int target;
    int now;
    bit ok;
    real bound;
    pairs = 3;
    late_lane = 2;
    void'($value$plusargs("pairs=%d", pairs));
    void'($value$plusargs("late_lane=%d", late_lane));
    sb_frl = 1;
    frl_block = THIN_SLOTS;
    gap_fill = '{0, 0};
    gap_fill_extra = '{0, 0};
    bad_parity = 0;
    fill_band = 32'h0000_4000;
    random_delays(0, 20);
    late_slots = skew_limit(THIN_SLOTS, 1);
    void'($value$plusargs("late_slots=%d", late_slots));
    bound = start_bound_ns(THIN_SLOTS, 1, late_slots, 1);
    void'($value$plusargs("start_bound_ns=%f", bound));
    skew_lanes(0, late_lane, late_slots);
    apb_read(link_reg(0, LINK_STATUS), status);
    link_up(0, RATE_FRL12, 0, 0, 0, 1, 0);
    start_within(0, skew_case(late_lane, late_slots, THIN_SLOTS, 1), $realtime, bound, 1, status, ok);
    if (!ok)
      return;
    link_ready(0, 1);
    link_window(0, 32);
    for (int k = 0; k < 4; k++)
      apb_write(lane_reg(k, DROP_CNT), 32'h1);
    apb_read(link_reg(0, LINK_STATUS), status);
    thin_levels("before the INSERTs");
    for (int pair = 0; pair < pairs; pair++) begin
      count_at_strobe(0, count, block, starts);
      target = count + 16;
      apb_write(link_reg(0, SCHED_SB), 32'(target));
      apb_write(link_reg(0, SCHED_CMD), {12'd0, 4'hF, 8'd1, 5'd0, 3'(OP_INSERT)});
      apb_write(link_reg(0, SCHED_SB), 32'(target + 1));

      // The first goes out a few cycles after the reference lane counts
      // target - 3, and SCHED_CMD ignores a write until then. Its strobe
      // comes 3 cycles after the count, so 8 more leave room.
      now = count + evt_sb[0] - starts;
      if (!$test$plusargs("second_early")) begin
        sb_starts(0, target - 3 - now);
        repeat (8) @(posedge core_clk);
      end
      if ($test$plusargs("second_late"))
        sb_starts(0, 4);
      apb_write(link_reg(0, SCHED_CMD), {12'd0, 4'hF, 8'd2, 5'd0, 3'(OP_INSERT)});

      // pending, once the count is due, means waiting for the lanes
      now = count + evt_sb[0] - starts;
      if (now < target - 2)
        sb_starts(0, target - 2 - now);
      now = count + evt_sb[0] - starts;
      apb_read(link_reg(0, SCHED_CMD), value);
      if (value[15:0] != {8'd2, 8'(OP_INSERT)})
        lsi_checker::fail($sformatf("link 0: SCHED_CMD reads %08h after INSERT 2 for super-block %0d was written at reference count %0d, so it was not accepted",
                                    value, target + 1, now));
      else if (!value[31])
        lsi_checker::fail($sformatf("link 0: INSERT 2 for super-block %0d had gone out by reference count %0d, without waiting for the lanes to apply INSERT 1 for %0d",
                                    target + 1, now, target));
      lsi_checker::note($sformatf("link 0: INSERT 1 for super-block %0d and INSERT 2 for %0d, SCHED_CMD %08h at reference count %0d",
                                  target, target + 1, value, now));

      sched_pins_past(block + target + 1 - count);
      sched_outcome(0, status, $sformatf("INSERT pair %0d of %0d", pair + 1, pairs), ok);
      sched_fill(0, block + target - count, 1, "INSERT", target);
      sched_fill(0, block + target + 1 - count, 2, "INSERT", target + 1);
      thin_levels($sformatf("after INSERT pair %0d", pair + 1));
    end
    link_window(0, 32);
    link_errors_clean(0);
  endtask

  // Rx phases of a link for step of steps: every lane at fraction of a
  // character, the late lane late_slots characters after the earliest, and
  // the other two lanes stepped across a whole character after the
  // earliest, one up and one down. The earliest lane turns with the step.
  task automatic skew_lanes_phased(int link, int late_lane, int late_slots, real fraction, int step, int steps);
    real character;
    int earliest;
    int middle;
    character = char_time_ns(RATE_FRL12);
    earliest = (late_lane + 1 + step % 3) % 4;
    middle = 0;
    for (int k = 0; k < 4; k++) begin
      int lane;
      lane = 4 * link + k;
      lead[lane] = k == late_lane ? late_slots : 0;
      rx_phase[lane] = fraction * character;
      if (k != late_lane && k != earliest) begin
        rx_phase[lane] += character * (middle == 0 ? real'(step) + 0.5 : real'(steps - step) - 0.5) / real'(steps);
        middle++;
      end
    end
  endtask

  // +phase_steps=N: N starts of both links, each with the block length of
  // +block_len (26), +sb_blocks (1) blocks a super-block and lane +late_lane
  // (2) late by +late_slots (the limit). Start j sets the Rx phases at j/N
  // of a character on link 0 and (j + 1/2)/N on link 1, so the two links
  // cover the character in 2N steps.
  task automatic count_skew_phases(int tries);
    int steps;
    int length;
    int blocks;
    int late_lane;
    int late_slots;
    real bound;
    real enabled [0:1];
    logic [31:0] status_before [0:1];
    string what [0:1];
    steps = 6;
    length = 26;
    blocks = 1;
    late_lane = 2;
    void'($value$plusargs("phase_steps=%d", steps));
    void'($value$plusargs("block_len=%d", length));
    void'($value$plusargs("sb_blocks=%d", blocks));
    void'($value$plusargs("late_lane=%d", late_lane));
    late_slots = skew_limit(length, blocks);
    void'($value$plusargs("late_slots=%d", late_slots));
    bound = start_bound_ns(length, blocks, late_slots, tries);
    void'($value$plusargs("start_bound_ns=%f", bound));
    sb_frl = blocks;
    bad_parity = 0;
    frl_block = length;
    for (int step = 0; step < steps; step++) begin
      for (int link = 0; link < 2; link++) begin
        real fraction;
        fraction = (real'(step) + 0.5 * real'(link)) / real'(steps);
        what[link] = $sformatf("%s, Rx phase %0.3f of a character",
                               skew_case(4 * link + late_lane, late_slots, length, blocks), fraction);
        lsi_checker::set_strict(link, 0);
        random_delays(link, 20);
        skew_lanes_phased(link, late_lane, late_slots, fraction, step, steps);
        apb_read(link_reg(link, LINK_STATUS), status_before[link]);
        link_up(link, RATE_FRL12, 0, 0, 0, 1, step > 0);
        enabled[link] = $realtime;
      end
      fork
        skew_started(0, what[0], enabled[0], bound, tries, status_before[0]);
        skew_started(1, what[1], enabled[1], bound, tries, status_before[1]);
      join
    end
  endtask

  // The Tx clock of one lane of a running link stops, which restarts the
  // link, and runs again fraction of a super-block after a super-block
  // strobe of the reference lane, once the other lanes are held and two
  // reference periods measured. The Rx side keeps its lock, so that lane's
  // Tx side is the last condition of WAIT. The clock starts a quarter
  // nanosecond off the core clock's edges, and never with a zero delay,
  // which the simulator would apply to the design only at its next event.
  task automatic tx_late_restart(int link, int tx_lane, real fraction, real super_block, string what, real bound_ns,
                                 int tries, output bit ok);
    logic [31:0] status_before;
    int lane;
    real started;
    lane = 4 * link + tx_lane;
    lsi_checker::set_strict(link, 0);
    apb_read(link_reg(link, LINK_STATUS), status_before);
    tx_run[lane] = 0;
    #(10.0 * super_block + 100.0);
    sb_starts(4 * link, 1);
    tx_start[lane] = fraction * super_block + 0.25;
    tx_run[lane] = 1;
    started = $realtime + tx_start[lane];
    start_within(link, $sformatf("%s, lane %0d Tx clock from %0.3f of a super-block", what, lane, fraction), started,
                 bound_ns, tries, status_before, ok);
  endtask

  // +restart_steps=N: a start of both links as with +phase_steps, then N
  // restarts of each in which the Tx clock of lane +tx_lane (3) starts late,
  // at step j of N across a super-block, link 1 half a step after link 0.
  // The count check thus begins at every point of the reference period,
  // among them a cycle of a reference start, and every restart must run
  // within the bound. The bound is counted from the Tx clock's start.
  // +restart_from and +restart_span narrow the sweep to that part of a
  // super-block.
  task automatic count_skew_restarts(int tries);
    int steps;
    int length;
    int blocks;
    int late_lane;
    int late_slots;
    int tx_lane;
    real bound;
    real super_block;
    real from;
    real span;
    real enabled [0:1];
    logic [31:0] status_before [0:1];
    string what [0:1];
    bit ok [0:1];
    steps = 27;
    from = 0.0;
    span = 1.0;
    length = 16;
    blocks = 1;
    late_lane = 1;
    tx_lane = 3;
    void'($value$plusargs("restart_steps=%d", steps));
    void'($value$plusargs("restart_from=%f", from));
    void'($value$plusargs("restart_span=%f", span));
    void'($value$plusargs("block_len=%d", length));
    void'($value$plusargs("sb_blocks=%d", blocks));
    void'($value$plusargs("late_lane=%d", late_lane));
    void'($value$plusargs("tx_lane=%d", tx_lane));
    late_slots = skew_limit(length, blocks);
    void'($value$plusargs("late_slots=%d", late_slots));
    bound = start_bound_ns(length, blocks, late_slots, tries);
    void'($value$plusargs("start_bound_ns=%f", bound));
    super_block = real'(sb_slots_least(length, blocks)) * char_time_ns(RATE_FRL12);
    sb_frl = blocks;
    bad_parity = 0;
    frl_block = length;
    for (int link = 0; link < 2; link++) begin
      what[link] = skew_case(4 * link + late_lane, late_slots, length, blocks);
      lsi_checker::set_strict(link, 0);
      random_delays(link, 20);
      skew_lanes(link, late_lane, late_slots);
      apb_read(link_reg(link, LINK_STATUS), status_before[link]);
      link_up(link, RATE_FRL12, 0, 0, 0, 1, 0);
      enabled[link] = $realtime;
    end
    fork
      skew_started(0, what[0], enabled[0], bound, tries, status_before[0]);
      skew_started(1, what[1], enabled[1], bound, tries, status_before[1]);
    join
    for (int step = 0; step < steps; step++) begin
      fork
        tx_late_restart(0, tx_lane, from + span * real'(step) / real'(steps), super_block, what[0], bound, tries, ok[0]);
        tx_late_restart(1, tx_lane, from + span * (real'(step) + 0.5) / real'(steps), super_block, what[1], bound, tries,
                        ok[1]);
      join
      if (!ok[0] || !ok[1])
        return;
    end
    for (int link = 0; link < 2; link++) begin
      link_restarted(link);
      link_errors_clean(link);
    end
  endtask

  // Parity mode 2 on codewords whose character 94 is a control character,
  // on link 1 at +rate (frl12), for +rounds (3) configurations drawn from
  // the seed: BLOCK_LEN 99, SB_BLOCKS 1 or 2, 1 to 3 fill slots after each
  // block, DELAY_k 0 to 2,000 and Rx leads up to 4 characters. Lane 4
  // corrupts with mask 04FB, which under a control header is the FRL fill
  // character, and lanes 5 to 7 with 0, FB04 and a random mask in turn.
  // From the super-block after the IMPAIR's, two codewords in three carry a
  // control character at 94 and the third its data character. Every
  // codeword must leave the pins whole, character 94 with its own header
  // and the first remainder character XOR the mask, as the model has it.
  // +control_least sets the fewest such codewords that each lane must show,
  // and +parity_header_data expects a data header at 94.
  task automatic test_parity_control();
    localparam int WINDOW = 24;
    logic [15:0] masks [0:3];
    logic [15:0] others [0:2];
    logic [31:0] settings [0:3];
    logic [31:0] status_before;
    logic [31:0] status;
    logic [31:0] value;
    string name;
    int rate;
    int rounds;
    int count;
    int block;
    int starts;
    int ahead;
    int target;
    int first;
    int least;
    int errors_before;
    int checked_before [0:3];
    int checked [0:3];
    int drops;
    real limit;
    if (!$value$plusargs("rate=%s", name))
      name = "frl12";
    rate = rate_from_name(name);
    rounds = 3;
    void'($value$plusargs("rounds=%d", rounds));
    least = WINDOW / 2;
    void'($value$plusargs("control_least=%d", least));
    lsi_model::parity_header_data = $test$plusargs("parity_header_data");
    frl_block = 99;
    bad_parity = 0;
    settings = '{32'd0, 32'd0, 32'd0, 32'd0};
    for (int round = 0; round < rounds; round++) begin
      lsi_checker::set_strict(1, 0);
      sb_frl = 1 + lsi_checker::random(2);
      gap_fill[1] = 1 + lsi_checker::random(3);
      gap_fill_extra[1] = lsi_checker::random(4 - gap_fill[1]);
      for (int k = 4; k < 8; k++) begin
        lsi_checker::delay_chars[k] = lsi_checker::random(2001);
        lsi_model::control_from[k] = -1;
      end
      random_leads(1, 4, 1);
      errors_before = lsi_checker::errors;

      // a restart keeps the settings of the last IMPAIR in force
      link_up(1, rate, 0, 0, 0, 1, round > 0);
      for (int k = 0; k < 4; k++)
        lsi_checker::impair_now[4 + k] = settings[k];
      link_ready(1, 1);
      delays_covered(1);
      link_window(1, 8);
      for (int k = 4; k < 8; k++)
        apb_write(lane_reg(k, DROP_CNT), 32'h1);
      apb_read(link_reg(1, LINK_STATUS), status_before);

      others[0] = 16'h0000;
      others[1] = 16'hFB04;
      others[2] = 16'(1 + lsi_checker::random(65535));
      masks[0] = 16'h04FB;
      for (int k = 1; k < 4; k++)
        masks[k] = others[(k - 1 + round) % 3];
      for (int k = 0; k < 4; k++) begin
        settings[k] = {masks[k], 16'h0002};
        lsi_model::control_payload[4 + k] = k == 0 ? 16'h5A3C : 16'(lsi_checker::random(65536));
        apb_write(lane_reg(4 + k, IMPAIR_CFG), settings[k]);
        checked_before[k] = lsi_checker::controls_checked[4 + k];
      end

      // IMPAIR for super-block target, control characters from the next
      count_after_start(4, count, block, starts);
      ahead = command_ahead(1);
      target = count + ahead;
      first = block + ahead * sb_frl;
      apb_write(link_reg(1, SCHED_SB), 32'(target));
      apb_write(link_reg(1, SCHED_CMD), {12'd0, 4'hF, 8'd0, 5'd0, 3'(OP_IMPAIR)});
      if (count + evt_sb[4] - starts >= target - 3)
        lsi_checker::fail($sformatf("link 1: IMPAIR for super-block %0d written at reference count %0d", target,
                                    count + evt_sb[4] - starts));
      for (int k = 4; k < 8; k++) begin
        if (lsi_checker::rx_block_now[k] >= first)
          lsi_checker::fail($sformatf("lane %0d: the source at block %0d, past block %0d of the IMPAIR", k,
                                      lsi_checker::rx_block_now[k], first));
        lsi_checker::expect_impair(k, settings[k - 4], first, first);
        lsi_model::control_from[k] = first + sb_frl;
      end
      lsi_checker::note($sformatf("link 1 at %s, SB_BLOCKS %0d, fill %0d and %0d, delays %0d %0d %0d %0d: IMPAIR %08h %08h %08h %08h for super-block %0d (block %0d), control characters at 94 from block %0d",
                                  rate_name(rate), sb_frl, gap_fill[1], gap_fill[1] + gap_fill_extra[1],
                                  lsi_checker::delay_chars[4], lsi_checker::delay_chars[5], lsi_checker::delay_chars[6],
                                  lsi_checker::delay_chars[7], settings[0], settings[1], settings[2], settings[3], target,
                                  first, first + sb_frl));

      limit = real'((ahead + 4) * sb_frl + 4) * block_ns(4) + real'(max_delay(1)) * char_time_ns(rate);
      impair_settled(1, 4'hF, limit);
      link_window(1, WINDOW);
      for (int k = 0; k < 4; k++) begin
        checked[k] = lsi_checker::controls_checked[4 + k] - checked_before[k];
        if (checked[k] < least)
          lsi_checker::fail($sformatf("lane %0d: %0d codewords with a control character at position 94 fit the model at the Tx pins, fewer than %0d",
                                      4 + k, checked[k], least));
      end
      link_errors_clean(1);
      drops = 0;
      for (int k = 4; k < 8; k++) begin
        apb_read(lane_reg(k, DROP_CNT), value);
        drops += int'(value[15:0]);
      end
      apb_read(link_reg(1, LINK_STATUS), status);
      if (status[2:0] != 3'(STATE_RUN) || status[31:24] != status_before[31:24] || drops != 0)
        lsi_checker::fail($sformatf("link 1 after the IMPAIR: LINK_STATUS %08h, %08h before, DROP_CNT %0d over the lanes",
                                    status, status_before, drops));
      if (lsi_checker::errors != errors_before)
        lsi_checker::fail_shown($sformatf("link 1, configuration %0d of %0d: %0d errors with control characters at position 94 under masks %04h %04h %04h %04h",
                                          round + 1, rounds, lsi_checker::errors - errors_before, masks[0], masks[1],
                                          masks[2], masks[3]));
      else
        lsi_checker::note($sformatf("link 1, configuration %0d of %0d: %0d %0d %0d %0d codewords with a control character at 94 under masks %04h %04h %04h %04h",
                                    round + 1, rounds, checked[0], checked[1], checked[2], checked[3], masks[0], masks[1],
                                    masks[2], masks[3]));
    end
    sb_frl = 1;
  endtask

  // no port takes a transfer in reset
  // the reset reaches the top's registers at the 5th edge
  int reset_cycles;
  always @(posedge core_clk) begin
    reset_cycles = core_rst_n === 1'b0 ? reset_cycles + 1 : 0;
    if (reset_cycles > 6 && axis_tready === 1'b1)
      lsi_checker::fail("axis_tready high during core reset");
    if (reset_cycles > 6 && evt_strobe !== 16'd0)
      lsi_checker::fail($sformatf("evt_strobe %04h during core reset", evt_strobe));
  end

  // Each test runs in a process of its own, which the simulator builds as
  // a function of its own. With every test called from the main process,
  // the bench was one function that took most of the compiler's time.
  bit test_started;
  bit test_claimed;
  bit test_ended;

  `define BENCH_TEST(NAME, CALL) \
    initial begin \
      wait (test_started); \
      if (test == NAME) begin \
        test_claimed = 1; \
        CALL; \
        test_ended = 1; \
      end \
    end

  `BENCH_TEST("workload", test_workload())
  `BENCH_TEST("skew_frl", test_skew(1))
  `BENCH_TEST("skew_dp", test_skew(0))
  `BENCH_TEST("skew_rate", test_skew_rate())
  `BENCH_TEST("compensate", test_compensate())
  `BENCH_TEST("burst", test_burst())
  `BENCH_TEST("delay_change", test_delay_change())
  `BENCH_TEST("fill_change", test_fill_change())
  `BENCH_TEST("fill_low", test_fill_low())
  `BENCH_TEST("fill_sram", test_fill_sram())
  `BENCH_TEST("fill_restart", test_fill_restart())
  `BENCH_TEST("fill_gaps", test_fill_gaps())
  `BENCH_TEST("fill_odd", test_fill_odd())
  `BENCH_TEST("fill_stall", test_fill_stall())
  `BENCH_TEST("fill_idle", test_fill_idle())
  `BENCH_TEST("flush_leave", test_flush_leave())
  `BENCH_TEST("flush_disable", test_flush_disable())
  `BENCH_TEST("flush_stopped", test_flush_stopped())
  `BENCH_TEST("marker_move", test_marker_move())
  `BENCH_TEST("parity", test_parity())
  `BENCH_TEST("rate_change", test_rate_change())
  `BENCH_TEST("impair", test_impair(0))
  `BENCH_TEST("impair_gen", test_impair(1))
  `BENCH_TEST("gen_rates", test_gen_rates())
  `BENCH_TEST("apb", test_apb())
  `BENCH_TEST("resets", test_resets())
  `BENCH_TEST("gen_flood", test_gen_flood())
  `BENCH_TEST("code_seven", test_code_seven())
  `BENCH_TEST("half_delete", test_half_delete())
  `BENCH_TEST("sched_insert", test_sched_insert())
  `BENCH_TEST("sched_comp", test_sched_comp())
  `BENCH_TEST("impair_restart", test_impair_restart())
  `BENCH_TEST("impair_newer", test_impair_newer())
  `BENCH_TEST("parity_short", test_parity_short())
  `BENCH_TEST("apb_reset_read", test_apb_reset_read())
  `BENCH_TEST("impair_six", test_impair_six())
  `BENCH_TEST("count_skew", test_count_skew())
  `BENCH_TEST("apb_reset_write", test_apb_reset_write())
  `BENCH_TEST("insert_thin", test_insert_thin())
  `BENCH_TEST("parity_control", test_parity_control())
  `undef BENCH_TEST

  initial begin
    core_period = 0.0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.8889;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    debug = $test$plusargs("debug");
    lsi_model::scrambling = !$test$plusargs("plain");
    void'($value$plusargs("tx_pin_skew_ns=%f", tx_pin_skew));
    lsi_model::init();
    lsi_checker::init();
    lsi_checker::seed(seed);
    sb_frl = 1;
    sb_dp = 1;
    dp_block = 16;
    frl_block = 99;
    if (!$value$plusargs("ppm=%d", ppm))
      ppm = 1000;
    bad_parity = 0;
    fill_band = 32'h0000_2818;
    apb_busy = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pprot = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    rx_restart = '1;
    error_request = '0;
    marker_request = '0;
    marker_skip = '0;
    gen_restart = '1;
    gen_lanes = '0;
    gen_links = '0;
    gen_hold = '0;
    gen_flood = '0;
    gen_stall = 0;
    gen_ppm = 2000;
    exact_ratio[0] = 0;
    exact_ratio[1] = 0;
    late_chars = '{0, 0};
    gap_fill = '{1, 1};
    gap_fill_extra = '{1, 1};
    for (int i = 0; i < 8; i++) begin
      rx_run[i] = 0;
      tx_run[i] = 0;
      rx_period[i] = word_period_ns(RATE_FRL12);
      tx_period[i] = word_period_ns(RATE_FRL12);
      rx_start[i] = 0.0;
      tx_start[i] = 0.0;
      rx_phase[i] = -1.0;
      lane_sb_blocks[i] = 0;
      lane_cfg[i] = stream_for(i, RATE_FRL12);
      lead[i] = 0;
      error_chars[i] = 0;
      evt_sb[i] = 0;
      evt_error[i] = 0;
    end
    $display("test %s seed %0d core period %0.4f ns", test, seed, core_period);
    reset_all();
    if (test != "apb")
      apb_write(REG_EVT_MASK, 32'h0000_FFFF);
    test_started = 1;
    #0.001;
    if (!test_claimed)
      lsi_checker::fail($sformatf("unknown test %s", test));
    else
      wait (test_ended);
    for (int link = 0; link < 2; link++)
      lsi_checker::note($sformatf("link %0d: %0d pairwise skew checks, worst %0.3f characters off, %0d fill checks, %0d fill changes",
                                  link, lsi_checker::skew_checks[link], lsi_checker::skew_worst[link],
                                  lsi_checker::gap_checks[link], lsi_checker::compensations[link]));
    if (lsi_checker::skew_checks[0] + lsi_checker::skew_checks[1] > 0)
      $display("FIGURE skew_pair_worst_chars %0.3f",
               lsi_checker::skew_worst[0] > lsi_checker::skew_worst[1] ? lsi_checker::skew_worst[0] : lsi_checker::skew_worst[1]);
    lsi_checker::stamp_summary();
    if (lsi_checker::errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", lsi_checker::errors);
    $finish;
  end

  // watchdog
  initial begin
    real limit;
    string name;
    limit = 150000.0;
    if ($value$plusargs("test=%s", name) && (name == "compensate" || name == "skew_rate"))
      limit = 600000.0;
    void'($value$plusargs("limit_ns=%f", limit));
    #(limit);
    $display("BENCH FAIL: watchdog at %0.0f ns", limit);
    $finish;
  end

endmodule

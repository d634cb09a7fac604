module hirson_lsi (
  input  logic         rx_fclk_0,
  input  logic         rx_rst_n_0,
  input  logic [19:0]  rx_data_0,
  input  logic         tx_clk_0,
  input  logic         tx_rst_n_0,
  output logic [19:0]  tx_data_0,
  output logic         tx_fclk_0,
  input  logic         rx_fclk_1,
  input  logic         rx_rst_n_1,
  input  logic [19:0]  rx_data_1,
  input  logic         tx_clk_1,
  input  logic         tx_rst_n_1,
  output logic [19:0]  tx_data_1,
  output logic         tx_fclk_1,
  input  logic         rx_fclk_2,
  input  logic         rx_rst_n_2,
  input  logic [19:0]  rx_data_2,
  input  logic         tx_clk_2,
  input  logic         tx_rst_n_2,
  output logic [19:0]  tx_data_2,
  output logic         tx_fclk_2,
  input  logic         rx_fclk_3,
  input  logic         rx_rst_n_3,
  input  logic [19:0]  rx_data_3,
  input  logic         tx_clk_3,
  input  logic         tx_rst_n_3,
  output logic [19:0]  tx_data_3,
  output logic         tx_fclk_3,
  input  logic         rx_fclk_4,
  input  logic         rx_rst_n_4,
  input  logic [19:0]  rx_data_4,
  input  logic         tx_clk_4,
  input  logic         tx_rst_n_4,
  output logic [19:0]  tx_data_4,
  output logic         tx_fclk_4,
  input  logic         rx_fclk_5,
  input  logic         rx_rst_n_5,
  input  logic [19:0]  rx_data_5,
  input  logic         tx_clk_5,
  input  logic         tx_rst_n_5,
  output logic [19:0]  tx_data_5,
  output logic         tx_fclk_5,
  input  logic         rx_fclk_6,
  input  logic         rx_rst_n_6,
  input  logic [19:0]  rx_data_6,
  input  logic         tx_clk_6,
  input  logic         tx_rst_n_6,
  output logic [19:0]  tx_data_6,
  output logic         tx_fclk_6,
  input  logic         rx_fclk_7,
  input  logic         rx_rst_n_7,
  input  logic [19:0]  rx_data_7,
  input  logic         tx_clk_7,
  input  logic         tx_rst_n_7,
  output logic [19:0]  tx_data_7,
  output logic         tx_fclk_7,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]   apb_pprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         axis_tvalid,
  output logic         axis_tready,
  input  logic [143:0] axis_tdata,
  input  logic [15:0]  axis_tuser,
  output logic [15:0]  evt_strobe,
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [37:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [37:0]  scan_out
);

  // lane clock and PHY ports as vectors
  logic [7:0]   rx_fclk;
  logic [7:0]   rx_rst_n;
  logic [7:0]   tx_clk;
  logic [7:0]   tx_rst_n;
  logic [7:0]   tx_fclk;
  logic [159:0] rx_data;
  logic [159:0] tx_data;

  assign rx_fclk = {rx_fclk_7, rx_fclk_6, rx_fclk_5, rx_fclk_4, rx_fclk_3, rx_fclk_2, rx_fclk_1, rx_fclk_0};
  assign rx_rst_n = {rx_rst_n_7, rx_rst_n_6, rx_rst_n_5, rx_rst_n_4, rx_rst_n_3, rx_rst_n_2, rx_rst_n_1, rx_rst_n_0};
  assign tx_clk = {tx_clk_7, tx_clk_6, tx_clk_5, tx_clk_4, tx_clk_3, tx_clk_2, tx_clk_1, tx_clk_0};
  assign tx_rst_n = {tx_rst_n_7, tx_rst_n_6, tx_rst_n_5, tx_rst_n_4, tx_rst_n_3, tx_rst_n_2, tx_rst_n_1, tx_rst_n_0};
  assign rx_data = {rx_data_7, rx_data_6, rx_data_5, rx_data_4, rx_data_3, rx_data_2, rx_data_1, rx_data_0};

  assign tx_data_0 = tx_data[19:0];
  assign tx_data_1 = tx_data[39:20];
  assign tx_data_2 = tx_data[59:40];
  assign tx_data_3 = tx_data[79:60];
  assign tx_data_4 = tx_data[99:80];
  assign tx_data_5 = tx_data[119:100];
  assign tx_data_6 = tx_data[139:120];
  assign tx_data_7 = tx_data[159:140];

  assign tx_fclk_0 = tx_fclk[0];
  assign tx_fclk_1 = tx_fclk[1];
  assign tx_fclk_2 = tx_fclk[2];
  assign tx_fclk_3 = tx_fclk[3];
  assign tx_fclk_4 = tx_fclk[4];
  assign tx_fclk_5 = tx_fclk[5];
  assign tx_fclk_6 = tx_fclk[6];
  assign tx_fclk_7 = tx_fclk[7];

  // resets
  logic [7:0] lane_rst_n;
  logic [7:0] bank_rst_n;
  logic       top_rst_n;
  logic       apb_rst_n;

  reset_ctrl u_reset (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .test_mode  (test_mode),
    .lane_rst_n (lane_rst_n),
    .bank_rst_n (bank_rst_n),
    .top_rst_n  (top_rst_n),
    .apb_rst_n  (apb_rst_n)
  );

  // register access
  logic        bus_req;
  logic        bus_write;
  logic [11:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_strobe_ok;
  logic        bus_ack;
  logic [31:0] bus_rdata;
  logic        bus_error;

  apb_regs u_apb (
    .pclk          (pclk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .core_clk      (core_clk),
    .core_rst_n    (top_rst_n),
    .bus_req       (bus_req),
    .bus_write     (bus_write),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_strobe_ok (bus_strobe_ok),
    .bus_ack       (bus_ack),
    .bus_rdata     (bus_rdata),
    .bus_error     (bus_error)
  );

  logic [7:0]   lane_cfg_req;
  logic [7:0]   bank_cfg_req;
  logic         unit_cfg_write;
  logic [5:0]   unit_cfg_addr;
  logic [31:0]  unit_cfg_wdata;
  logic [7:0]   lane_cfg_ack;
  logic [255:0] lane_cfg_rdata;
  logic [7:0]   bank_cfg_ack;
  logic [255:0] bank_cfg_rdata;
  logic [1:0]   link_cfg_req;
  logic         link_cfg_write;
  logic [6:0]   link_cfg_addr;
  logic [31:0]  link_cfg_wdata;
  logic [1:0]   link_cfg_ack;
  logic [63:0]  link_cfg_rdata;
  logic [15:0]  evt_mask;
  logic [7:0]   lane_frl;

  cfg_bus u_cfg (
    .clk            (core_clk),
    .rst_n          (top_rst_n),
    .bus_req        (bus_req),
    .bus_write      (bus_write),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_strobe_ok  (bus_strobe_ok),
    .bus_ack        (bus_ack),
    .bus_rdata      (bus_rdata),
    .bus_error      (bus_error),
    .lane_cfg_req   (lane_cfg_req),
    .bank_cfg_req   (bank_cfg_req),
    .unit_cfg_write (unit_cfg_write),
    .unit_cfg_addr  (unit_cfg_addr),
    .unit_cfg_wdata (unit_cfg_wdata),
    .lane_cfg_ack   (lane_cfg_ack),
    .lane_cfg_rdata (lane_cfg_rdata),
    .bank_cfg_ack   (bank_cfg_ack),
    .bank_cfg_rdata (bank_cfg_rdata),
    .link_cfg_req   (link_cfg_req),
    .link_cfg_write (link_cfg_write),
    .link_cfg_addr  (link_cfg_addr),
    .link_cfg_wdata (link_cfg_wdata),
    .link_cfg_ack   (link_cfg_ack),
    .link_cfg_rdata (link_cfg_rdata),
    .evt_mask       (evt_mask),
    .lane_frl       (lane_frl)
  );

  // generator input
  logic [7:0]   gen_room;
  logic [7:0]   gen_valid;
  logic [151:0] gen_slot;

  gen_input u_gen (
    .clk         (core_clk),
    .rst_n       (top_rst_n),
    .axis_tvalid (axis_tvalid),
    .axis_tready (axis_tready),
    .axis_tdata  (axis_tdata),
    .axis_tuser  (axis_tuser),
    .lane_room   (gen_room),
    .lane_valid  (gen_valid),
    .lane_slot   (gen_slot)
  );

  // events
  logic [7:0] evt_sb;
  logic [7:0] evt_error;

  event_out u_events (
    .clk            (core_clk),
    .rst_n          (top_rst_n),
    .evt_mask       (evt_mask),
    .lane_evt_sb    (evt_sb),
    .lane_evt_error (evt_error),
    .evt_strobe     (evt_strobe)
  );

  // link sequencers, lanes 4n to 4n+3
  logic [7:0]   cmd_valid;
  logic [5:0]   cmd_op;
  logic [31:0]  cmd_sb;
  logic [31:0]  cmd_arg;
  logic [103:0] bank_delay;
  logic [7:0]   bank_flush;
  logic [7:0]   link_locked;
  logic [7:0]   link_tx_ready;
  logic [7:0]   link_released;
  logic [55:0]  link_level;
  logic [127:0] link_sb_count;
  logic [7:0]   link_sb_start;
  logic [7:0]   link_marker;
  logic [39:0]  link_position;
  logic [7:0]   link_flag;
  logic [7:0]   link_cmd_drop;

  for (genvar n = 0; n < 2; n++) begin : g_link
    link_sequencer u_sequencer (
      .clk             (core_clk),
      .rst_n           (top_rst_n),
      .cfg_req         (link_cfg_req[n]),
      .cfg_write       (link_cfg_write),
      .cfg_addr        (link_cfg_addr),
      .cfg_wdata       (link_cfg_wdata),
      .cfg_ack         (link_cfg_ack[n]),
      .cfg_rdata       (link_cfg_rdata[32*n +: 32]),
      .lane_frl        (lane_frl[4*n +: 4]),
      .lane_locked     (link_locked[4*n +: 4]),
      .lane_tx_ready   (link_tx_ready[4*n +: 4]),
      .lane_released   (link_released[4*n +: 4]),
      .lane_level      (link_level[28*n +: 28]),
      .lane_sb_count   (link_sb_count[64*n +: 64]),
      .lane_sb_start   (link_sb_start[4*n +: 4]),
      .lane_marker     (link_marker[4*n +: 4]),
      .lane_position   (link_position[20*n +: 20]),
      .lane_flag       (link_flag[4*n +: 4]),
      .lane_cmd_drop   (link_cmd_drop[4*n +: 4]),
      .cmd_valid       (cmd_valid[4*n +: 4]),
      .cmd_op          (cmd_op[3*n +: 3]),
      .cmd_sb          (cmd_sb[16*n +: 16]),
      .cmd_arg         (cmd_arg[16*n +: 16]),
      .bank_delay      (bank_delay[52*n +: 52]),
      .bank_flush      (bank_flush[4*n +: 4])
    );
  end

  // lanes, channels and banks
  for (genvar i = 0; i < 8; i++) begin : g_lane
    logic        lane_bank_valid;
    logic [18:0] lane_bank_slot;
    logic        lane_return_valid;
    logic [18:0] lane_return_slot;
    logic        bank_in_valid;
    logic [18:0] bank_in_slot;
    logic        bank_out_valid;
    logic [18:0] bank_out_slot;
    logic [35:0] command_lane;
    logic [35:0] command_top;
    logic [34:0] status_lane;
    logic [34:0] status_top;

    // link commands, two stages toward the lane
    assign command_top = {cmd_valid[i], cmd_op[3*(i/4) +: 3], cmd_sb[16*(i/4) +: 16], cmd_arg[16*(i/4) +: 16]};

    signal_pipe #(.WIDTH(36), .STAGES(2)) u_command_pipe (
      .clk (core_clk),
      .d   (command_top),
      .q   (command_lane)
    );

    // lane status, two stages back
    logic        status_locked;
    logic        status_tx_ready;
    logic        status_released;
    logic [6:0]  status_level;
    logic [15:0] status_sb_count;
    logic        status_sb_start;
    logic        status_marker;
    logic [4:0]  status_position;
    logic        status_flag;
    logic        status_cmd_drop;

    signal_pipe #(.WIDTH(35), .STAGES(2)) u_status_pipe (
      .clk (core_clk),
      .d   (status_lane),
      .q   (status_top)
    );

    assign {link_locked[i], link_tx_ready[i], link_released[i], link_level[7*i +: 7],
            link_sb_count[16*i +: 16], link_sb_start[i], link_marker[i], link_position[5*i +: 5],
            link_flag[i], link_cmd_drop[i]} = status_top;
    assign status_lane = {status_locked, status_tx_ready, status_released, status_level,
                          status_sb_count, status_sb_start, status_marker, status_position,
                          status_flag, status_cmd_drop};

    lsi_lane u_lane (
      .rx_fclk        (rx_fclk[i]),
      .rx_rst_n       (rx_rst_n[i]),
      .rx_data        (rx_data[20*i +: 20]),
      .tx_clk         (tx_clk[i]),
      .tx_rst_n       (tx_rst_n[i]),
      .tx_data        (tx_data[20*i +: 20]),
      .tx_fclk        (tx_fclk[i]),
      .core_clk       (core_clk),
      .core_rst_n     (lane_rst_n[i]),
      .bank_out_valid (lane_bank_valid),
      .bank_out_slot  (lane_bank_slot),
      .bank_in_valid  (lane_return_valid),
      .bank_in_slot   (lane_return_slot),
      .gen_valid      (gen_valid[i]),
      .gen_slot       (gen_slot[19*i +: 19]),
      .gen_room       (gen_room[i]),
      .cfg_req        (lane_cfg_req[i]),
      .cfg_write      (unit_cfg_write),
      .cfg_addr       (unit_cfg_addr),
      .cfg_wdata      (unit_cfg_wdata),
      .cfg_ack        (lane_cfg_ack[i]),
      .cfg_rdata      (lane_cfg_rdata[32*i +: 32]),
      .link_cmd_valid (command_lane[35]),
      .link_cmd_op    (command_lane[34:32]),
      .link_cmd_sb    (command_lane[31:16]),
      .link_cmd_arg   (command_lane[15:0]),
      .link_locked    (status_locked),
      .link_tx_ready  (status_tx_ready),
      .link_released  (status_released),
      .link_level     (status_level),
      .link_sb_count  (status_sb_count),
      .link_sb_start  (status_sb_start),
      .link_marker    (status_marker),
      .link_position  (status_position),
      .link_flag      (status_flag),
      .link_cmd_drop  (status_cmd_drop),
      .evt_sb         (evt_sb[i]),
      .evt_error      (evt_error[i]),
      .scan_en        (scan_en),
      .test_mode      (test_mode),
      .scan_in        (scan_in[4*i +: 4]),
      .scan_out       (scan_out[4*i +: 4])
    );

    lane_channel u_channel (
      .clk               (core_clk),
      .rst_n             (bank_rst_n[i]),
      .lane_valid        (lane_bank_valid),
      .lane_slot         (lane_bank_slot),
      .bank_valid        (bank_in_valid),
      .bank_slot         (bank_in_slot),
      .bank_return_valid (bank_out_valid),
      .bank_return_slot  (bank_out_slot),
      .lane_return_valid (lane_return_valid),
      .lane_return_slot  (lane_return_slot)
    );

    bank_ctrl u_bank (
      .clk       (core_clk),
      .rst_n     (bank_rst_n[i]),
      .mode_frl  (lane_frl[i]),
      .delay     (bank_delay[13*i +: 13]),
      .flush     (bank_flush[i]),
      .in_valid  (bank_in_valid),
      .in_slot   (bank_in_slot),
      .out_valid (bank_out_valid),
      .out_slot  (bank_out_slot),
      .cfg_req   (bank_cfg_req[i]),
      .cfg_write (unit_cfg_write),
      .cfg_addr  (unit_cfg_addr),
      .cfg_ack   (bank_cfg_ack[i]),
      .cfg_rdata (bank_cfg_rdata[32*i +: 32])
    );
  end

  // top chains are stitched after placement
  assign scan_out[37:32] = '0;

endmodule

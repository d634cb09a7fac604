module lsi_axis_source (
  input logic clk,
  input logic [1:0] restart,
  input logic [7:0] lanes_on,
  input logic [1:0] links_on,
  input int stall_percent,
  input int ppm,
  input logic [1:0] hold,
  input logic [1:0] flood,
  input logic axis_tready,
  output logic axis_tvalid,
  output logic [143:0] axis_tdata,
  output logic [15:0] axis_tuser
);

  timeunit 1ns;
  timeprecision 1ps;

  import lsi_model::*;

  char_t blk [0:LANES-1][0:MAX_CHARS-1];
  int block [0:LANES-1];
  int position [0:LANES-1];
  int fill_left [0:LANES-1];
  real tokens [0:1];
  real last_time;
  logic [1:0] offered;
  logic [1:0] restarted;
  longint beats [0:1];

  initial begin
    axis_tvalid = 0;
    axis_tdata = '0;
    axis_tuser = '0;
    offered = '0;
    restarted = '1;
    last_time = 0.0;
    for (int l = 0; l < LANES; l++)
      begin_lane(l);
    tokens[0] = 0.0;
    tokens[1] = 0.0;
    beats[0] = 0;
    beats[1] = 0;
  end

  function automatic void begin_lane(int lane);
    block[lane] = 0;
    position[lane] = 0;
    fill_left[lane] = 0;
    if (lsi_checker::cfg[lane].block_len != 0)
      rx_block(lsi_checker::cfg[lane], 0, blk[lane]);
  endfunction

  // next slot of a lane: {flag, slot}
  function automatic logic [18:0] next_slot(int lane);
    stream_cfg_t cfg;
    logic [18:0] slot;
    char_t fill;
    int n;
    cfg = lsi_checker::cfg[lane];
    n = block_chars(cfg);
    if (fill_left[lane] > 0) begin
      fill_left[lane]--;
      fill = fill_char(cfg.frl);
      if (cfg.frl)
        return {1'b0, fill};
      return {1'b0, fill[8:0], fill[8:0]};
    end
    if (cfg.frl) begin
      slot = {position[lane] == 0, blk[lane][position[lane]]};
      position[lane]++;
    end else begin
      slot = {position[lane] == 0, blk[lane][position[lane] + 1][8:0], blk[lane][position[lane]][8:0]};
      position[lane] += 2;
    end
    if (position[lane] >= n) begin
      block[lane]++;
      position[lane] = 0;
      fill_left[lane] = fill_before(cfg, block[lane]);
      rx_block(cfg, block[lane], blk[lane]);
      lsi_checker::rx_block_now[lane] = block[lane];
    end
    return slot;
  endfunction

  function automatic real slots_per_ns(int link);
    int rate;
    rate = lsi_checker::rate[4 * link];
    return rate_gbps(rate) / real'(char_bits(rate_is_frl(rate))) / (rate_is_frl(rate) ? 1.0 : 2.0)
         * (1.0 + real'(ppm) * 1.0e-6);
  endfunction

  // a held link stops between blocks
  function automatic bit at_boundary(int link);
    for (int l = 4 * link; l < 4 * link + 4; l++)
      if (lanes_on[l])
        return position[l] == 0 && fill_left[l] == 0;
    return 1;
  endfunction

  always @(posedge clk) begin
    logic [18:0] slot;
    logic [1:0] take;
    real elapsed;
    elapsed = $realtime - last_time;
    last_time = $realtime;
    for (int k = 0; k < 2; k++) begin
      if (restart[k] != restarted[k])
        for (int l = 4 * k; l < 4 * k + 4; l++)
          begin_lane(l);
      restarted[k] = restart[k];
      if (restart[k])
        tokens[k] = 0.0;
    end
    for (int k = 0; k < 2; k++)
      if (links_on[k] && !restart[k] && tokens[k] < 32.0)
        tokens[k] += elapsed * slots_per_ns(k);
    if (axis_tvalid && axis_tready) begin
      for (int k = 0; k < 2; k++)
        if (offered[k])
          beats[k]++;
      offered = '0;
    end
    if (offered == 2'b00) begin
      take = '0;
      if (lsi_checker::random(100) >= stall_percent)
        for (int k = 0; k < 2; k++)
          if (links_on[k] && !restart[k] && (tokens[k] >= 1.0 || flood[k]) && !(hold[k] && at_boundary(k)))
            take[k] = 1;
      axis_tuser <= '0;
      for (int l = 0; l < LANES; l++) begin
        if (take[l / 4] && lanes_on[l]) begin
          slot = next_slot(l);
          axis_tdata[18 * l +: 18] <= slot[17:0];
          axis_tuser[2 * l] <= 1'b1;
          axis_tuser[2 * l + 1] <= slot[18];
        end else begin
          axis_tdata[18 * l +: 18] <= '0;
        end
      end
      for (int k = 0; k < 2; k++)
        if (take[k])
          tokens[k] -= 1.0;
      offered = take;
      axis_tvalid <= take != 2'b00;
    end
  end

endmodule

module gen_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axis_tvalid,
  output logic         axis_tready,
  input  logic [143:0] axis_tdata,
  input  logic [15:0]  axis_tuser,
  input  logic [7:0]   lane_room,
  output logic [7:0]   lane_valid,
  output logic [151:0] lane_slot
);

  // lane valid bits and slots of the offered beat
  logic [7:0]   offer_valid;
  logic [151:0] offer_slot;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      offer_valid[i]           = axis_tuser[2*i];
      offer_slot[19*i +: 19]   = {axis_tuser[2*i+1], axis_tdata[18*i +: 18]};
    end
  end

  // room of each lane, two stages back from the lane port
  logic [7:0] room_stage1;
  logic [7:0] room_stage2;
  logic       accept_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_stage1   <= '0;
      room_stage2   <= '0;
      accept_enable <= 1'b0;
    end else begin
      room_stage1   <= lane_room;
      room_stage2   <= room_stage1;
      accept_enable <= 1'b1;
    end
  end

  // A lane whose valid bit is clear in the offered beat does not hold it.
  assign axis_tready = accept_enable && ((offer_valid & ~room_stage2) == '0);

  // input register and two distribution stages
  logic         accept;
  logic [7:0]   beat_valid;
  logic [151:0] beat_slot;
  logic [7:0]   spread_valid [2];
  logic [151:0] spread_slot [2];

  assign accept = axis_tvalid && axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid      <= '0;
      spread_valid[0] <= '0;
      spread_valid[1] <= '0;
    end else begin
      beat_valid      <= accept ? offer_valid : '0;
      spread_valid[0] <= beat_valid;
      spread_valid[1] <= spread_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    beat_slot      <= offer_slot;
    spread_slot[0] <= beat_slot;
    spread_slot[1] <= spread_slot[0];
  end

  assign lane_valid = spread_valid[1];
  assign lane_slot  = spread_slot[1];

endmodule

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_stage1 <= '0;
      room_stage2 <= '0;
    end else begin
      room_stage1 <= lane_room;
      room_stage2 <= room_stage1;
    end
  end

  // two-entry skid buffer
  logic [7:0]   entry_valid [2];
  logic [151:0] entry_slot [2];
  logic         write_index;
  logic         read_index;
  logic [1:0]   held;
  logic [1:0]   held_next;
  logic [7:0]   head_valid;
  logic [151:0] head_slot;
  logic         accept;
  logic         forward;

  assign accept     = axis_tvalid && axis_tready;
  assign head_valid = entry_valid[read_index];
  assign head_slot  = entry_slot[read_index];

  // A head beat waits only for the lanes whose valid bit is set in it.
  assign forward = (held != 2'd0) && ((head_valid & ~room_stage2) == '0);

  always_comb begin
    case ({accept, forward})
      2'b10:   held_next = held + 2'd1;
      2'b01:   held_next = held - 2'd1;
      default: held_next = held;
    endcase
  end

  // The free entry loads in every cycle with axis_tready high, whether or not
  // a beat is offered, so its enable comes from registers and not from the
  // late axis_tvalid. Only an accepted beat is counted in held.
  always_ff @(posedge clk) begin
    if (axis_tready) begin
      entry_valid[write_index] <= offer_valid;
      entry_slot[write_index]  <= offer_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 1'b0;
      read_index  <= 1'b0;
      held        <= '0;
      axis_tready <= 1'b0;
    end else begin
      if (accept) begin
        write_index <= !write_index;
      end
      if (forward) begin
        read_index <= !read_index;
      end
      held        <= held_next;
      axis_tready <= held_next != 2'd2;
    end
  end

  // two distribution stages
  logic [7:0]   spread_valid [2];
  logic [151:0] spread_slot [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spread_valid[0] <= '0;
      spread_valid[1] <= '0;
    end else begin
      spread_valid[0] <= forward ? head_valid : '0;
      spread_valid[1] <= spread_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    spread_slot[0] <= head_slot;
    spread_slot[1] <= spread_slot[0];
  end

  assign lane_valid = spread_valid[1];
  assign lane_slot  = spread_slot[1];

endmodule

// Bound into each link_sequencer for the directed RTL runs only, with
// +stamp_check. A wrong stamp shows at the pins only when it moves
// LOAD_COUNT across a lane's start, so it is read inside. Every stamp window,
// from a reference start in S_PHASE to the next, must stamp each enabled lane
// with the cycles from the window's first cycle to the lane's own first start
// inside it. Windows that open in the first cycle of S_PHASE, where the lanes
// seen by an earlier window can carry over, are counted apart, and the bench
// fails a run with +stamp_check that sees none. +stamp_offset plants a wrong
// expectation.
module sequencer_stamp_check (
  input logic        clk,
  input logic [4:0]  state,
  input logic        ref_sb_start,
  input logic [3:0]  lane_sb_start,
  input logic [3:0]  lane_mask,
  input logic [15:0] phase_stamp [4]
);

  localparam int SEQUENCER_PHASE = 3;

  bit  enabled;
  int  offset;
  bit  open;
  bit  judge;
  int  cycle;
  int  first [4];
  int  state_before;
  real opened_at;
  string name;

  initial begin
    enabled = $test$plusargs("stamp_check");
    offset = 0;
    void'($value$plusargs("stamp_offset=%d", offset));
    name = $sformatf("%m");
    if (enabled) begin
      lsi_checker::stamp_windows[name] = 0;
      lsi_checker::stamp_windows_first[name] = 0;
    end
  end

  always @(posedge clk) begin
    if (enabled) begin
      if (judge) begin
        judge = 0;
        lsi_checker::stamp_windows[name]++;
        for (int k = 0; k < 4; k++)
          if (lane_mask[k] && int'(phase_stamp[k]) != first[k] + offset)
            lsi_checker::fail($sformatf("%s: stamp window from %0.3f ns: lane %0d of the link stamped %0d, its first super-block start in the window at %0d cycles",
                                        name, opened_at, k, phase_stamp[k], first[k]));
      end
      if (int'(state) != SEQUENCER_PHASE) begin
        open = 0;
      end else if (!open && ref_sb_start) begin
        open = 1;
        cycle = 0;
        opened_at = $realtime;
        if (state_before != SEQUENCER_PHASE)
          lsi_checker::stamp_windows_first[name]++;
        for (int k = 0; k < 4; k++)
          first[k] = lane_sb_start[k] ? 0 : -1;
      end else if (open) begin
        cycle++;
        for (int k = 0; k < 4; k++)
          if (lane_sb_start[k] && first[k] < 0)
            first[k] = cycle;
        if (ref_sb_start) begin
          open = 0;
          judge = 1;
        end
      end
      state_before = int'(state);
    end
  end

endmodule

bind link_sequencer sequencer_stamp_check u_stamp_check (.*);

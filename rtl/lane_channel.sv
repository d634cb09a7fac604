module lane_channel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_valid,
  input  logic [18:0] lane_slot,
  output logic        bank_valid,
  output logic [18:0] bank_slot,
  input  logic        bank_return_valid,
  input  logic [18:0] bank_return_slot,
  output logic        lane_return_valid,
  output logic [18:0] lane_return_slot
);

  // Two stages each way on every lane, placed at one and two thirds of the
  // route, so the far lanes close timing and the round trip stays equal.
  logic        to_bank_valid [2];
  logic [18:0] to_bank_slot [2];
  logic        to_lane_valid [2];
  logic [18:0] to_lane_slot [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      to_bank_valid[0] <= 1'b0;
      to_bank_valid[1] <= 1'b0;
      to_lane_valid[0] <= 1'b0;
      to_lane_valid[1] <= 1'b0;
    end else begin
      to_bank_valid[0] <= lane_valid;
      to_bank_valid[1] <= to_bank_valid[0];
      to_lane_valid[0] <= bank_return_valid;
      to_lane_valid[1] <= to_lane_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    to_bank_slot[0] <= lane_slot;
    to_bank_slot[1] <= to_bank_slot[0];
    to_lane_slot[0] <= bank_return_slot;
    to_lane_slot[1] <= to_lane_slot[0];
  end

  assign bank_valid        = to_bank_valid[1];
  assign bank_slot         = to_bank_slot[1];
  assign lane_return_valid = to_lane_valid[1];
  assign lane_return_slot  = to_lane_slot[1];

endmodule

module event_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] evt_mask,
  input  logic [7:0]  lane_evt_sb,
  input  logic [7:0]  lane_evt_error,
  output logic [15:0] evt_strobe
);

  logic [15:0] lane_evt_reg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_evt_reg <= '0;
      evt_strobe   <= '0;
    end else begin
      lane_evt_reg <= {lane_evt_error, lane_evt_sb};
      evt_strobe   <= lane_evt_reg & evt_mask;
    end
  end

endmodule

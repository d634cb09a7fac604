module reset_ctrl (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       pclk,
  input  logic       presetn,
  input  logic       test_mode,
  output logic [7:0] lane_rst_n,
  output logic [7:0] bank_rst_n,
  output logic       top_rst_n,
  output logic       apb_rst_n
);

  logic core_sync_n;

  lsi_reset_sync u_core_sync (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_sync_n)
  );

  // Equal stages to every lane, bank and the top logic, so all leave reset
  // in the same core cycle. The second stage has one register per
  // destination, placed near it.
  logic       core_trunk_n;
  logic [7:0] lane_stage_n;
  logic [7:0] bank_stage_n;
  logic       top_stage_n;

  always_ff @(posedge core_clk) begin
    core_trunk_n <= core_sync_n;
    lane_stage_n <= {8{core_trunk_n}};
    bank_stage_n <= {8{core_trunk_n}};
    top_stage_n  <= core_trunk_n;
  end

  assign lane_rst_n = lane_stage_n;
  assign bank_rst_n = bank_stage_n;
  assign top_rst_n  = top_stage_n;

  lsi_reset_sync u_apb_sync (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n     (apb_rst_n)
  );

endmodule

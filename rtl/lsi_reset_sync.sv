module lsi_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  // asynchronous clear, synchronized release
  logic reset_meta_reg;
  logic reset_sync_reg;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      reset_meta_reg <= 1'b0;
      reset_sync_reg <= 1'b0;
    end else begin
      reset_meta_reg <= 1'b1;
      reset_sync_reg <= reset_meta_reg;
    end
  end

  // These two stages have no clear, so the reset reaches synchronous-reset
  // registers on a clock edge in both directions. The clear on the first pair
  // still holds a reset that arrives while the clock is stopped.
  logic reset_stage1_reg;
  logic reset_stage2_reg;

  always_ff @(posedge clk) begin
    reset_stage1_reg <= reset_sync_reg;
    reset_stage2_reg <= reset_stage1_reg;
  end

  assign rst_n = test_mode ? arst_n : reset_stage2_reg;

endmodule

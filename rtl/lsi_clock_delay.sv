module lsi_clock_delay (
  input  logic clk_in,
  output logic clk_out
);

  // about one flip-flop clock-to-output, matching the clock gate to the tx_data registers
  logic clk_mid;

  HB1xp67_ASAP7_75t_R u_delay (
    .A (clk_in),
    .Y (clk_mid)
  );

  BUFx2_ASAP7_75t_R u_buffer (
    .A (clk_mid),
    .Y (clk_out)
  );

endmodule

module lane_source (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        source_gen,
  input  logic        tx_ready,
  input  logic        elastic_space,
  input  logic        rx_slot_valid,
  input  logic [17:0] rx_slot,
  input  logic        gen_valid,
  input  logic [18:0] gen_slot,
  output logic        source_valid,
  output logic [18:0] source_slot,
  output logic        source_from_gen,
  output logic        gen_room
);

  // generator slots are taken and dropped while the Tx side is stopped, so a
  // stopped lane never holds back the shared generator input
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      source_valid <= 1'b0;
      source_slot <= '0;
      source_from_gen <= 1'b0;
      gen_room <= 1'b0;
    end else begin
      source_from_gen <= source_gen;
      gen_room <= elastic_space || !tx_ready || !source_gen;
      if (source_gen) begin
        source_valid <= gen_valid && tx_ready;
        if (gen_valid) begin
          source_slot <= gen_slot;
        end
      end else begin
        source_valid <= rx_slot_valid;
        if (rx_slot_valid) begin
          source_slot <= {1'b0, rx_slot};
        end
      end
    end
  end

endmodule

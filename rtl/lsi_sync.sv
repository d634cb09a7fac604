module lsi_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // first stage may go metastable, second resolves it
  logic [WIDTH-1:0] sync_meta_reg;
  logic [WIDTH-1:0] sync_out_reg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_meta_reg <= '0;
      sync_out_reg  <= '0;
    end else begin
      sync_meta_reg <= d;
      sync_out_reg  <= sync_meta_reg;
    end
  end

  assign q = sync_out_reg;

endmodule

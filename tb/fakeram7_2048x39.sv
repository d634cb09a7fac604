`timescale 1ns/1ps

// The kit's model ORs a write into the old word, so simulation uses this one.
// A cycle without ce_in leaves rd_out unknown, as the kit's model does, so
// that logic which samples the output outside a read shows up as x.
module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic        we_in,
  input  logic [38:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [38:0] memory [2048];

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= memory[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      // unknown control: a write may have landed anywhere
      if (we_in !== 1'b0) begin
        for (int word = 0; word < 2048; word++) memory[word] <= 'x;
      end
      rd_out <= 'x;
    end
  end

endmodule

`timescale 1ns/1ps

// No port can make a bank word with bad parity, so the bench asks the model
// for them here: the next parity_flips[i] words written in bank i keep their
// parity bit inverted, and odd_reads[i] counts the reads of words whose stored
// parity is odd.
package sram_fault;
  int parity_flips [8] = '{default: 0};
  int odd_reads [8] = '{default: 0};
endpackage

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
  int bank;

  // the bank from the instance path, which a flattened netlist keeps as text
  function automatic int bank_of(string path);
    for (int i = 0; i + 7 < path.len(); i++)
      if (path.substr(i, i + 6) == "g_lane[" && path.getc(i + 7) >= "0" && path.getc(i + 7) <= "7")
        return path.getc(i + 7) - "0";
    return -1;
  endfunction

  initial bank = bank_of($sformatf("%m"));

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= memory[addr_in];
      if (bank >= 0 && (^memory[addr_in]) === 1'b1)
        sram_fault::odd_reads[bank]++;
    end else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      if (bank >= 0 && sram_fault::parity_flips[bank] > 0) begin
        memory[addr_in] <= {~wd_in[38], wd_in[37:0]};
        sram_fault::parity_flips[bank]--;
      end else begin
        memory[addr_in] <= wd_in;
      end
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

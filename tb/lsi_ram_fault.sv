`timescale 1ns/1ps

// Bound into every fakeram7_2048x39. Turns the parity bit of the words that
// the bench asks for on its lane after they are written, and counts the reads
// of words whose stored parity is odd. It reaches the model's array by the
// module's name, so the kit's model and the bench's own both need it as mem.
module lsi_ram_fault (
  input logic        clk,
  input logic        ce_in,
  input logic        we_in,
  input logic [10:0] addr_in
);

  int lane;
  logic [10:0] written;
  bit turn;

  // the lane from the instance path, which a flattened netlist keeps as text
  function automatic int lane_of(string path);
    for (int i = 0; i + 7 < path.len(); i++)
      if (path.substr(i, i + 6) == "g_lane[")
        return path.getc(i + 7) - 8'h30;
    return -1;
  endfunction

  initial begin
    lane = lane_of($sformatf("%m"));
    turn = 0;
  end

  always @(posedge clk) begin
    if (lane >= 0 && ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)
        && hirson_lsi_tb.ram_fault_words[lane] > 0) begin
      hirson_lsi_tb.ram_fault_words[lane]--;
      written = addr_in;
      turn = 1;
    end
    if (lane >= 0 && ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)
        && (^fakeram7_2048x39.mem[addr_in]) === 1'b1)
      hirson_lsi_tb.ram_odd_reads[lane]++;
  end

  // after the write has landed
  always @(negedge clk)
    if (turn) begin
      fakeram7_2048x39.mem[written][38] = !fakeram7_2048x39.mem[written][38];
      turn = 0;
    end

endmodule

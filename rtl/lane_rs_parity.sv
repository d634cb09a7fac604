module lane_rs_parity (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        char_valid,
  input  logic        char_first,
  input  logic        char_parity,
  input  logic [15:0] char_payload,
  output logic [15:0] parity_word
);

  // generator (x - a^0)(x - a^1) ... (x - a^9) over x^8 + x^4 + x^3 + x^2 + 1,
  // coefficients of x^9 down to x^0
  localparam logic [79:0] GENERATOR = 80'hD8_C2_9F_6F_C7_5E_5F_71_9D_C1;

  function automatic logic [7:0] gf_multiply(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ shifted;
      end
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  // remainder register r9..r0 in bytes 9..0; one byte in, high byte first
  function automatic logic [79:0] byte_step(logic [79:0] remainder, logic [7:0] data);
    logic [7:0]  feedback;
    logic [79:0] result;
    feedback = data ^ remainder[79:72];
    result = {remainder[71:0], 8'h00};
    for (int i = 0; i < 10; i++) begin
      result[8*i +: 8] = result[8*i +: 8] ^ gf_multiply(GENERATOR[8*i +: 8], feedback);
    end
    return result;
  endfunction

  // the two-byte step is linear, so each remainder bit is a fixed parity of
  // remainder and payload bits; the masks keep every XOR tree balanced
  function automatic logic [79:0][95:0] step_masks();
    logic [79:0][95:0] masks;
    logic [95:0] unit;
    logic [79:0] column;
    for (int j = 0; j < 96; j++) begin
      unit = 96'd1 << j;
      column = byte_step(byte_step(unit[95:16], unit[15:8]), unit[7:0]);
      for (int i = 0; i < 80; i++) begin
        masks[i][j] = column[i];
      end
    end
    return masks;
  endfunction

  localparam logic [79:0][95:0] MASKS = step_masks();

  // stage 1: payload term
  logic        valid_1;
  logic        first_1;
  logic        parity_1;
  logic [79:0] payload_term;
  logic [79:0] payload_term_1;

  always_comb begin
    for (int i = 0; i < 80; i++) begin
      payload_term[i] = ^(char_payload & MASKS[i][15:0]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid_1 <= 1'b0;
      first_1 <= 1'b0;
      parity_1 <= 1'b0;
      payload_term_1 <= '0;
    end else begin
      valid_1 <= char_valid;
      first_1 <= char_first;
      parity_1 <= char_parity;
      if (char_valid) begin
        payload_term_1 <= payload_term;
      end
    end
  end

  // stage 2: remainder
  logic [79:0] remainder;
  logic [79:0] remainder_term;

  always_comb begin
    for (int i = 0; i < 80; i++) begin
      remainder_term[i] = ^(remainder & MASKS[i][95:16]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      remainder <= '0;
    end else if (valid_1) begin
      if (parity_1) begin
        remainder <= {remainder[63:0], 16'h0000};
      end else if (first_1) begin
        remainder <= payload_term_1;
      end else begin
        remainder <= remainder_term ^ payload_term_1;
      end
    end
  end

  assign parity_word = remainder[79:64];

endmodule

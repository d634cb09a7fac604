module lane_dec8b10b (
  input  logic [9:0] symbol,
  output logic [7:0] data,
  output logic       control,
  output logic       code_error,
  output logic [1:0] disparity_out,
  output logic [1:0] disparity_error
);

  // codes are matched in line order, abcdei and fghj, with a and f leftmost
  logic [5:0] six;
  logic [3:0] four;
  logic [3:0] four_k28;
  logic [4:0] x;
  logic [2:0] y;
  logic       six_valid;
  logic       four_valid;
  logic       k28;
  logic       alternate_seven;
  logic       alternate_negative;
  logic       alternate_positive;
  logic       k_seven;
  logic       seven_error;
  logic [2:0] six_ones;
  logic [2:0] four_ones;

  assign six = {symbol[0], symbol[1], symbol[2], symbol[3], symbol[4], symbol[5]};
  assign four = {symbol[6], symbol[7], symbol[8], symbol[9]};

  // 6b to 5b
  always_comb begin
    six_valid = 1'b1;
    k28 = 1'b0;
    case (six)
      6'b100111, 6'b011000: x = 5'd0;
      6'b011101, 6'b100010: x = 5'd1;
      6'b101101, 6'b010010: x = 5'd2;
      6'b110001: x = 5'd3;
      6'b110101, 6'b001010: x = 5'd4;
      6'b101001: x = 5'd5;
      6'b011001: x = 5'd6;
      6'b111000, 6'b000111: x = 5'd7;
      6'b111001, 6'b000110: x = 5'd8;
      6'b100101: x = 5'd9;
      6'b010101: x = 5'd10;
      6'b110100: x = 5'd11;
      6'b001101: x = 5'd12;
      6'b101100: x = 5'd13;
      6'b011100: x = 5'd14;
      6'b010111, 6'b101000: x = 5'd15;
      6'b011011, 6'b100100: x = 5'd16;
      6'b100011: x = 5'd17;
      6'b010011: x = 5'd18;
      6'b110010: x = 5'd19;
      6'b001011: x = 5'd20;
      6'b101010: x = 5'd21;
      6'b011010: x = 5'd22;
      6'b111010, 6'b000101: x = 5'd23;
      6'b110011, 6'b001100: x = 5'd24;
      6'b100110: x = 5'd25;
      6'b010110: x = 5'd26;
      6'b110110, 6'b001001: x = 5'd27;
      6'b001110: x = 5'd28;
      6'b101110, 6'b010001: x = 5'd29;
      6'b011110, 6'b100001: x = 5'd30;
      6'b101011, 6'b010100: x = 5'd31;
      6'b001111, 6'b110000: begin x = 5'd28; k28 = 1'b1; end
      default: begin x = 5'd0; six_valid = 1'b0; end
    endcase
  end

  // K28 from positive disparity has its 4b block inverted
  assign four_k28 = (six == 6'b110000) ? ~four : four;

  // 4b to 3b
  always_comb begin
    four_valid = 1'b1;
    alternate_seven = 1'b0;
    case (four_k28)
      4'b1011, 4'b0100: y = 3'd0;
      4'b1001: y = 3'd1;
      4'b0101: y = 3'd2;
      4'b1100, 4'b0011: y = 3'd3;
      4'b1101, 4'b0010: y = 3'd4;
      4'b1010: y = 3'd5;
      4'b0110: y = 3'd6;
      4'b1110, 4'b0001: y = 3'd7;
      4'b0111, 4'b1000: begin y = 3'd7; alternate_seven = 1'b1; end
      default: begin y = 3'd0; four_valid = 1'b0; end
    endcase
  end

  // .7 form against the 6b block
  assign alternate_negative = (six == 6'b100011) || (six == 6'b010011) || (six == 6'b001011);
  assign alternate_positive = (six == 6'b110100) || (six == 6'b101100) || (six == 6'b011100);
  assign k_seven = (x == 5'd23) || (x == 5'd27) || (x == 5'd29) || (x == 5'd30);

  // A .7 form is legal at one disparity only, which the neutral 6b blocks
  // of the A7 rule pass on unchanged. A form that its block may not take is
  // therefore a code error at either running disparity.
  always_comb begin
    case (four_k28)
      4'b1110: seven_error = k28 || alternate_negative;
      4'b0001: seven_error = k28 || alternate_positive;
      4'b0111: seven_error = k28 || !(alternate_negative || k_seven);
      4'b1000: seven_error = !(k28 || alternate_positive || k_seven);
      default: seven_error = 1'b0;
    endcase
  end

  assign data = {y, x};
  assign control = k28 || (alternate_seven && k_seven);

  // running disparity, 6b block then 4b block
  assign six_ones = 3'(symbol[0]) + 3'(symbol[1]) + 3'(symbol[2]) + 3'(symbol[3]) + 3'(symbol[4]) + 3'(symbol[5]);
  assign four_ones = 3'(symbol[6]) + 3'(symbol[7]) + 3'(symbol[8]) + 3'(symbol[9]);

  // index 0 starts from negative and index 1 from positive disparity
  for (genvar d = 0; d < 2; d++) begin : g_start
    logic six_error;
    logic four_error;
    logic middle_disparity;

    always_comb begin
      six_error = 1'b0;
      middle_disparity = d[0];
      if (six_ones > 3'd3) begin
        six_error = d[0];
        middle_disparity = 1'b1;
      end else if (six_ones < 3'd3) begin
        six_error = !d[0];
        middle_disparity = 1'b0;
      end else if (six == 6'b000111) begin
        six_error = !d[0];
        middle_disparity = 1'b1;
      end else if (six == 6'b111000) begin
        six_error = d[0];
        middle_disparity = 1'b0;
      end
    end

    always_comb begin
      four_error = 1'b0;
      disparity_out[d] = middle_disparity;
      if (four_ones > 3'd2) begin
        four_error = middle_disparity;
        disparity_out[d] = 1'b1;
      end else if (four_ones < 3'd2) begin
        four_error = !middle_disparity;
        disparity_out[d] = 1'b0;
      end else if (four == 4'b0011) begin
        four_error = !middle_disparity;
        disparity_out[d] = 1'b1;
      end else if (four == 4'b1100) begin
        four_error = middle_disparity;
        disparity_out[d] = 1'b0;
      end
    end

    assign disparity_error[d] = six_valid && four_valid && (six_error || four_error);
  end

  assign code_error = !six_valid || !four_valid || seven_error;

endmodule

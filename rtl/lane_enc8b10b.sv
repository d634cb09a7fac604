module lane_enc8b10b (
  input  logic [7:0] data,
  input  logic       control,
  output logic [9:0] code_negative,
  output logic [9:0] code_positive,
  output logic       flip
);

  // tables are written in line order, abcdei and fghj, with a and f leftmost
  logic [4:0] x;
  logic [2:0] y;
  logic       k28;
  logic       k_x7;
  logic [5:0] six;
  logic       six_invert;
  logic       six_unbalanced;
  logic [3:0] four_base_negative;
  logic [3:0] four_base_positive;
  logic       four_invert;
  logic       four_unbalanced;
  logic [3:0] four_negative;
  logic [3:0] four_positive;
  logic [5:0] six_positive;

  assign x = data[4:0];
  assign y = data[7:5];
  assign k28 = control && (x == 5'd28);
  assign k_x7 = control && (y == 3'd7) && ((x == 5'd23) || (x == 5'd27) || (x == 5'd29) || (x == 5'd30));

  // 5b/6b, running disparity negative
  always_comb begin
    six_unbalanced = 1'b1;
    six_invert = 1'b1;
    case (x)
      5'd0: six = 6'b100111;
      5'd1: six = 6'b011101;
      5'd2: six = 6'b101101;
      5'd3: begin six = 6'b110001; six_unbalanced = 1'b0; six_invert = 1'b0; end
      5'd4: six = 6'b110101;
      5'd5: begin six = 6'b101001; six_unbalanced = 1'b0; six_invert = 1'b0; end
      5'd6: begin six = 6'b011001; six_unbalanced = 1'b0; six_invert = 1'b0; end
      5'd7: begin six = 6'b111000; six_unbalanced = 1'b0; end
      5'd8: six = 6'b111001;
      5'd9: begin six = 6'b100101; six_unbalanced = 1'b0; six_invert = 1'b0; end
      5'd10: begin six = 6'b010101; six_unbalanced = 1'b0; six_invert = 1'b0; end
      5'd11: begin six = 6'b110100; six_unbalanced = 1'b0; six_invert = 1'b0; end
      5'd12: begin six = 6'b001101; six_unbalanced = 1'b0; six_invert = 1'b0; end
      5'd13: begin six = 6'b101100; six_unbalanced = 1'b0; six_invert = 1'b0; end
      5'd14: begin six = 6'b011100; six_unbalanced = 1'b0; six_invert = 1'b0; end
      5'd15: six = 6'b010111;
      5'd16: six = 6'b011011;
      5'd17: begin six = 6'b100011; six_unbalanced = 1'b0; six_invert = 1'b0; end
      5'd18: begin six = 6'b010011; six_unbalanced = 1'b0; six_invert = 1'b0; end
      5'd19: begin six = 6'b110010; six_unbalanced = 1'b0; six_invert = 1'b0; end
      5'd20: begin six = 6'b001011; six_unbalanced = 1'b0; six_invert = 1'b0; end
      5'd21: begin six = 6'b101010; six_unbalanced = 1'b0; six_invert = 1'b0; end
      5'd22: begin six = 6'b011010; six_unbalanced = 1'b0; six_invert = 1'b0; end
      5'd23: six = 6'b111010;
      5'd24: six = 6'b110011;
      5'd25: begin six = 6'b100110; six_unbalanced = 1'b0; six_invert = 1'b0; end
      5'd26: begin six = 6'b010110; six_unbalanced = 1'b0; six_invert = 1'b0; end
      5'd27: six = 6'b110110;
      5'd28: begin six = 6'b001110; six_unbalanced = 1'b0; six_invert = 1'b0; end
      5'd29: six = 6'b101110;
      5'd30: six = 6'b011110;
      default: six = 6'b101011;
    endcase
    if (k28) begin
      six = 6'b001111;
      six_unbalanced = 1'b1;
      six_invert = 1'b1;
    end
  end

  assign six_positive = six_invert ? ~six : six;

  // 3b/4b, running disparity negative after the 6b block
  always_comb begin
    four_invert = 1'b0;
    four_unbalanced = 1'b0;
    four_base_negative = 4'b1011;
    four_base_positive = 4'b1011;
    if (k28) begin
      four_invert = 1'b1;
      case (y)
        3'd0: begin four_base_negative = 4'b1011; four_unbalanced = 1'b1; end
        3'd1: four_base_negative = 4'b0110;
        3'd2: four_base_negative = 4'b1010;
        3'd3: four_base_negative = 4'b1100;
        3'd4: begin four_base_negative = 4'b1101; four_unbalanced = 1'b1; end
        3'd5: four_base_negative = 4'b0101;
        3'd6: four_base_negative = 4'b1001;
        default: begin four_base_negative = 4'b0111; four_unbalanced = 1'b1; end
      endcase
      four_base_positive = four_base_negative;
    end else begin
      case (y)
        3'd0: begin four_base_negative = 4'b1011; four_invert = 1'b1; four_unbalanced = 1'b1; end
        3'd1: four_base_negative = 4'b1001;
        3'd2: four_base_negative = 4'b0101;
        3'd3: begin four_base_negative = 4'b1100; four_invert = 1'b1; end
        3'd4: begin four_base_negative = 4'b1101; four_invert = 1'b1; four_unbalanced = 1'b1; end
        3'd5: four_base_negative = 4'b1010;
        3'd6: four_base_negative = 4'b0110;
        default: begin four_base_negative = 4'b1110; four_invert = 1'b1; four_unbalanced = 1'b1; end
      endcase
      four_base_positive = four_base_negative;

      // alternate x.7 avoids a run of five in the 6b-4b seam
      if (y == 3'd7) begin
        if (k_x7 || (x == 5'd17) || (x == 5'd18) || (x == 5'd20)) begin
          four_base_negative = 4'b0111;
        end
        if (k_x7 || (x == 5'd11) || (x == 5'd13) || (x == 5'd14)) begin
          four_base_positive = 4'b0111;
        end
      end
    end
  end

  // the 4b block sees the disparity left by the 6b block
  always_comb begin
    if (six_unbalanced) begin
      four_negative = four_invert ? ~four_base_positive : four_base_positive;
      four_positive = four_base_negative;
    end else begin
      four_negative = four_base_negative;
      four_positive = four_invert ? ~four_base_positive : four_base_positive;
    end
  end

  assign code_negative = {four_negative[0], four_negative[1], four_negative[2], four_negative[3],
                          six[0], six[1], six[2], six[3], six[4], six[5]};
  assign code_positive = {four_positive[0], four_positive[1], four_positive[2], four_positive[3],
                          six_positive[0], six_positive[1], six_positive[2], six_positive[3],
                          six_positive[4], six_positive[5]};
  assign flip = six_unbalanced ^ four_unbalanced;

endmodule

module lane_decoder (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        mode,
  input  logic        char_lock,
  input  logic        align_valid,
  input  logic [19:0] align_word,
  output logic        rx_slot_valid,
  output logic [17:0] rx_slot,
  output logic [1:0]  code_error
);

  logic [7:0] data [2];
  logic [1:0] control;
  logic [1:0] code_bad;
  logic [1:0] disparity_out [2];
  logic [1:0] disparity_bad [2];

  for (genvar s = 0; s < 2; s++) begin : g_symbol
    lane_dec8b10b u_symbol (
      .symbol          (align_word[10*s +: 10]),
      .data            (data[s]),
      .control         (control[s]),
      .code_error      (code_bad[s]),
      .disparity_out   (disparity_out[s]),
      .disparity_error (disparity_bad[s])
    );
  end

  // stage 1: table decode
  logic        valid_1;
  logic        mode_1;
  logic [17:0] slot_1;
  logic [1:0]  code_bad_1;
  logic [1:0]  disparity_out_negative_1;
  logic [1:0]  disparity_out_positive_1;
  logic [1:0]  disparity_bad_negative_1;
  logic [1:0]  disparity_bad_positive_1;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid_1 <= 1'b0;
      mode_1 <= 1'b0;
      slot_1 <= '0;
      code_bad_1 <= '0;
      disparity_out_negative_1 <= '0;
      disparity_out_positive_1 <= '0;
      disparity_bad_negative_1 <= '0;
      disparity_bad_positive_1 <= '0;
    end else begin
      valid_1 <= align_valid;
      mode_1 <= mode;
      if (align_valid) begin
        if (mode) begin
          slot_1 <= {align_word[1:0], align_word[17:2]};
          code_bad_1 <= {1'b0, align_word[1] ~^ align_word[0]};
        end else begin
          slot_1 <= {control[1], data[1], control[0], data[0]};
          code_bad_1 <= code_bad;
        end
        disparity_out_negative_1 <= {disparity_out[1][0], disparity_out[0][0]};
        disparity_out_positive_1 <= {disparity_out[1][1], disparity_out[0][1]};
        disparity_bad_negative_1 <= {disparity_bad[1][0], disparity_bad[0][0]};
        disparity_bad_positive_1 <= {disparity_bad[1][1], disparity_bad[0][1]};
      end
    end
  end

  // stage 2: running disparity through both symbols
  logic disparity;
  logic disparity_known;
  logic start_disparity;
  logic middle_disparity;
  logic [1:0] disparity_wrong;

  assign start_disparity = disparity_known ? disparity : disparity_bad_negative_1[0];
  assign middle_disparity = start_disparity ? disparity_out_positive_1[0] : disparity_out_negative_1[0];
  assign disparity_wrong[0] = disparity_known && (disparity ? disparity_bad_positive_1[0] : disparity_bad_negative_1[0]);
  assign disparity_wrong[1] = middle_disparity ? disparity_bad_positive_1[1] : disparity_bad_negative_1[1];

  // the first symbol after lock sets the disparity and is not checked against it
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !char_lock) begin
      disparity <= 1'b0;
      disparity_known <= 1'b0;
    end else if (valid_1 && !mode_1) begin
      disparity <= middle_disparity ? disparity_out_positive_1[1] : disparity_out_negative_1[1];
      disparity_known <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rx_slot_valid <= 1'b0;
      rx_slot <= '0;
      code_error <= '0;
    end else begin
      rx_slot_valid <= valid_1;
      if (valid_1) begin
        rx_slot <= slot_1;
      end
      if (valid_1 && mode_1) begin
        code_error <= code_bad_1;
      end else if (valid_1) begin
        code_error <= code_bad_1 | disparity_wrong;
      end else begin
        code_error <= '0;
      end
    end
  end

endmodule

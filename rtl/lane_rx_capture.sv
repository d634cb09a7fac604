module lane_rx_capture (
  input  logic          rx_fclk,
  input  logic          rst_n,
  input  logic          ready,
  input  logic [19:0]   rx_data,
  input  logic [3:0]    read_gray,
  output logic [3:0]    write_gray,
  output logic [159:0]  fifo_words
);

  // input register
  logic [19:0] rx_data_reg;

  always_ff @(posedge rx_fclk) begin
    if (!rst_n) begin
      rx_data_reg <= '0;
    end else begin
      rx_data_reg <= rx_data;
    end
  end

  // read pointer seen in rx_fclk
  logic [3:0] read_gray_seen;

  lsi_sync #(.WIDTH(4)) u_read_sync (
    .clk   (rx_fclk),
    .rst_n (rst_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  // write pointer, binary and Gray
  logic [3:0] write_binary_reg;
  logic [3:0] write_gray_reg;
  logic [3:0] write_binary_next;
  logic       full;
  logic       write_enable;

  assign write_binary_next = write_binary_reg + 4'd1;
  assign full              = (write_gray_reg == {~read_gray_seen[3:2], read_gray_seen[1:0]});
  assign write_enable      = ready && !full;

  always_ff @(posedge rx_fclk) begin
    if (!rst_n) begin
      write_binary_reg <= '0;
      write_gray_reg   <= '0;
    end else if (write_enable) begin
      write_binary_reg <= write_binary_next;
      write_gray_reg   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  assign write_gray = write_gray_reg;

  // Storage, read across the crossing by the core half. It has no reset,
  // so that the read half, which sees a reset of this half a few core cycles
  // late, never takes a cleared word.
  logic [19:0] word_reg [8];

  always_ff @(posedge rx_fclk) begin
    if (write_enable && rst_n) begin
      word_reg[write_binary_reg[2:0]] <= rx_data_reg;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      fifo_words[20*i +: 20] = word_reg[i];
    end
  end

endmodule

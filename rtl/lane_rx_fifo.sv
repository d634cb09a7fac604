module lane_rx_fifo (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic [3:0]    write_gray,
  input  logic [159:0]  fifo_words,
  output logic [3:0]    read_gray,
  output logic          word_valid,
  output logic [19:0]   word
);

  // write pointer seen in core_clk
  logic [3:0] write_gray_seen;

  lsi_sync #(.WIDTH(4)) u_write_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  // read one word a cycle while not empty
  logic [3:0]  read_binary_reg;
  logic [3:0]  read_gray_reg;
  logic [3:0]  read_binary_next;
  logic        empty;
  logic        word_valid_reg;
  logic [19:0] word_reg;

  assign read_binary_next = read_binary_reg + 4'd1;
  assign empty            = (read_gray_reg == write_gray_seen);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_binary_reg <= '0;
      read_gray_reg   <= '0;
      word_valid_reg  <= 1'b0;
      word_reg        <= '0;
    end else begin
      word_valid_reg <= !empty;
      if (!empty) begin
        read_binary_reg <= read_binary_next;
        read_gray_reg   <= read_binary_next ^ (read_binary_next >> 1);
        word_reg        <= fifo_words[20*read_binary_reg[2:0] +: 20];
      end
    end
  end

  assign read_gray  = read_gray_reg;
  assign word_valid = word_valid_reg;
  assign word       = word_reg;

endmodule

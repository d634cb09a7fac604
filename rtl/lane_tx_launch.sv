module lane_tx_launch #(
  parameter int START_THRESHOLD = 16
) (
  input  logic          tx_clk,
  input  logic          rst_n,
  input  logic          ready,
  input  logic          lane_enable,
  input  logic          scan_en,
  input  logic [5:0]    write_gray,
  input  logic [671:0]  fifo_words,
  output logic [5:0]    read_gray,
  output logic [19:0]   tx_data,
  output logic          tx_fclk,
  output logic          marker_toggle,
  output logic          underrun_toggle,
  output logic          clock_toggle
);

  // D10.2 in both 8b/10b disparities, a clock pattern in FRL
  localparam logic [19:0] FILL_WORD = 20'hAAAAA;

  // write pointer and lane enable seen in tx_clk
  logic [5:0] write_gray_seen;
  logic       lane_enable_seen;

  lsi_sync #(.WIDTH(7)) u_write_sync (
    .clk   (tx_clk),
    .rst_n (rst_n),
    .d     ({lane_enable, write_gray}),
    .q     ({lane_enable_seen, write_gray_seen})
  );

  logic [5:0] write_binary_seen;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      write_binary_seen[i] = ^(write_gray_seen >> i);
    end
  end

  // read side state
  logic [5:0]  read_binary_reg;
  logic [5:0]  read_gray_reg;
  logic [5:0]  read_binary_next;
  logic [5:0]  held;
  logic        empty;
  logic        active;
  logic        started_reg;
  logic [20:0] head_word;

  assign read_binary_next = read_binary_reg + 6'd1;
  assign held             = write_binary_seen - read_binary_reg;
  assign empty            = (read_gray_reg == write_gray_seen);
  assign active           = ready && lane_enable_seen;
  assign head_word        = fifo_words[21*read_binary_reg[4:0] +: 21];

  // output register and launch marker, placed on the tx_fclk gate's clock leaf
  logic [19:0] tx_data_reg;
  logic        marker_toggle_reg;
  logic        underrun_toggle_reg;

  always_ff @(posedge tx_clk) begin
    if (!rst_n) begin
      read_binary_reg     <= '0;
      read_gray_reg       <= '0;
      started_reg         <= 1'b0;
      tx_data_reg         <= FILL_WORD;
      marker_toggle_reg   <= 1'b0;
      underrun_toggle_reg <= 1'b0;
    end else if (!active) begin
      started_reg <= 1'b0;
      tx_data_reg <= FILL_WORD;
    end else if (!started_reg) begin
      tx_data_reg <= FILL_WORD;
      if (held >= 6'(START_THRESHOLD)) begin
        started_reg <= 1'b1;
      end
    end else if (empty) begin
      started_reg         <= 1'b0;
      tx_data_reg         <= FILL_WORD;
      underrun_toggle_reg <= !underrun_toggle_reg;
    end else begin
      read_binary_reg <= read_binary_next;
      read_gray_reg   <= read_binary_next ^ (read_binary_next >> 1);
      tx_data_reg     <= head_word[19:0];
      if (head_word[20]) begin
        marker_toggle_reg <= !marker_toggle_reg;
      end
    end
  end

  assign read_gray       = read_gray_reg;
  assign tx_data         = tx_data_reg;
  assign marker_toggle   = marker_toggle_reg;
  assign underrun_toggle = underrun_toggle_reg;

  // clock watch toggle for the core side
  logic clock_toggle_reg;

  always_ff @(posedge tx_clk) begin
    if (!rst_n) begin
      clock_toggle_reg <= 1'b0;
    end else begin
      clock_toggle_reg <= !clock_toggle_reg;
    end
  end

  assign clock_toggle = clock_toggle_reg;

  // forwarded clock, gated while the lane is idle
  logic tx_fclk_enable_reg;
  logic tx_fclk_gated;

  always_ff @(posedge tx_clk) begin
    if (!rst_n) begin
      tx_fclk_enable_reg <= 1'b0;
    end else begin
      tx_fclk_enable_reg <= active;
    end
  end

  lsi_clock_gate u_tx_fclk_gate (
    .clk       (tx_clk),
    .enable    (tx_fclk_enable_reg),
    .scan_en   (scan_en),
    .gated_clk (tx_fclk_gated)
  );

  lsi_clock_delay u_tx_fclk_delay (
    .clk_in  (tx_fclk_gated),
    .clk_out (tx_fclk)
  );

endmodule

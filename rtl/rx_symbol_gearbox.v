module rx_symbol_gearbox (
  input  wire        clk_f,
  input  wire        rst_dp,
  input  wire [1:0]  phase,

  // corrected pairs, one per clk_f cycle
  input  wire        cor_valid,
  input  wire        cor_first,
  input  wire        cor_deliver,
  input  wire [19:0] cor_pair,

  // 40-bit words, held for one clk_h cycle
  output reg         gb_valid,
  output reg         gb_first,
  output reg         gb_deliver,
  output reg  [39:0] gb_word
);

  reg        odd;
  reg [19:0] low_pair;
  reg        low_first;
  reg        low_deliver;
  reg [19:0] high_pair;
  reg        held;

  wire clk_h_edge = phase[0];
  wire odd_now    = cor_valid & ~cor_first & odd;

  // pair order within a word
  always @(posedge clk_f) begin
    if (rst_dp)
      odd <= 1'b0;
    else if (cor_valid)
      odd <= cor_first | ~odd;
  end

  always @(posedge clk_f) begin
    if (cor_valid & ~odd_now) begin
      low_pair    <= cor_pair;
      low_first   <= cor_first;
      low_deliver <= cor_deliver;
    end
    if (odd_now)
      high_pair <= cor_pair;
  end

  // an odd pair that lands between clk_h edges waits one clk_f cycle
  always @(posedge clk_f) begin
    if (rst_dp)
      held <= 1'b0;
    else if (clk_h_edge)
      held <= 1'b0;
    else if (odd_now)
      held <= 1'b1;
  end

  // output changes only at clk_h edges
  always @(posedge clk_f) begin
    if (rst_dp) begin
      gb_valid <= 1'b0;
    end else if (clk_h_edge) begin
      gb_valid <= held | odd_now;
    end
  end

  always @(posedge clk_f) begin
    if (clk_h_edge) begin
      gb_first   <= low_first & (held | odd_now);
      gb_deliver <= low_deliver;
      gb_word    <= held ? {high_pair, low_pair} : {cor_pair, low_pair};
    end
  end

endmodule

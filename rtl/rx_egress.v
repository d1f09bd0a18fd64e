module rx_egress (
  input  wire        clk_h,
  input  wire        rst_cfg,
  input  wire        rst_dp,

  // framer words from decoder_66b
  input  wire        blk_valid,
  input  wire [63:0] blk_data,
  input  wire [7:0]  blk_ctrl,

  // configuration responses
  input  wire        resp_valid,
  input  wire [63:0] resp_word,
  output wire        resp_ready,

  // framer receive port
  output reg         fr_rx_valid,
  output reg  [63:0] fr_rx_data,
  output reg  [7:0]  fr_rx_ctrl
);

  localparam [7:0] CTRL_RESPONSE = 8'h01;

  wire data_word = blk_valid & ~rst_dp;

  assign resp_ready = ~data_word;

  always @(posedge clk_h) begin
    if (rst_cfg) begin
      fr_rx_valid <= 1'b0;
      fr_rx_data  <= 64'd0;
      fr_rx_ctrl  <= 8'd0;
    end else if (data_word) begin
      fr_rx_valid <= 1'b1;
      fr_rx_data  <= blk_data;
      fr_rx_ctrl  <= blk_ctrl;
    end else if (resp_valid) begin
      fr_rx_valid <= 1'b1;
      fr_rx_data  <= resp_word;
      fr_rx_ctrl  <= CTRL_RESPONSE;
    end else begin
      fr_rx_valid <= 1'b0;
      fr_rx_data  <= 64'd0;
      fr_rx_ctrl  <= 8'd0;
    end
  end

endmodule

module descrambler (
  input  wire        clk_h,
  input  wire        rst_dp,

  // scrambled blocks
  input  wire        dt_valid,
  input  wire        dt_deliver,
  input  wire [1:0]  dt_sync,
  input  wire [63:0] dt_payload,

  // descrambled blocks
  output reg         ds_valid,
  output reg         ds_deliver,
  output reg  [1:0]  ds_sync,
  output reg  [63:0] ds_payload
);

  // last 58 received bits, most recent at the top
  reg [57:0] history;

  // received bits of the past block followed by this block
  wire [121:0] line = {dt_payload, history};

  reg [63:0] plain;
  integer i;
  always @(*) begin
    for (i = 0; i < 64; i = i + 1)
      plain[i] = line[58 + i] ^ line[19 + i] ^ line[i];
  end

  always @(posedge clk_h) begin
    if (rst_dp)
      ds_valid <= 1'b0;
    else
      ds_valid <= dt_valid;
  end

  always @(posedge clk_h) begin
    if (dt_valid) begin
      history    <= dt_payload[63:6];
      ds_deliver <= dt_deliver;
      ds_sync    <= dt_sync;
      ds_payload <= plain;
    end
  end

endmodule

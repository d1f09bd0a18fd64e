module decoder_66b (
  input  wire        clk_h,
  input  wire        rst_dp,

  // descrambled blocks
  input  wire        ds_valid,
  input  wire        ds_deliver,
  input  wire [1:0]  ds_sync,
  input  wire [63:0] ds_payload,

  // framer words to rx_egress
  output reg         blk_valid,
  output reg  [63:0] blk_data,
  output reg  [7:0]  blk_ctrl
);

  localparam [1:0] SYNC_DATA    = 2'b01;
  localparam [1:0] SYNC_CONTROL = 2'b10;

  reg [63:0] data;
  reg [7:0]  ctrl;
  integer k;

  always @(*) begin
    data = {8{8'hFE}};
    ctrl = 8'hFF;
    if (ds_sync == SYNC_DATA) begin
      data = ds_payload;
      ctrl = 8'h00;
    end else if (ds_sync == SYNC_CONTROL) begin
      case (ds_payload[7:0])
        8'h78: begin
          data = {ds_payload[63:8], 8'hFB};
          ctrl = 8'h01;
        end
        8'h4B: begin
          data = {ds_payload[63:8], 8'h9C};
          ctrl = 8'h01;
        end
        8'h1E: begin
          for (k = 0; k < 8; k = k + 1)
            data[8*k +: 8] = (ds_payload[8 + 7*k +: 7] == 7'h00) ? 8'h07 : 8'hFE;
        end
        default: ;
      endcase
    end
  end

  always @(posedge clk_h) begin
    if (rst_dp)
      blk_valid <= 1'b0;
    else
      blk_valid <= ds_valid & ds_deliver;
  end

  always @(posedge clk_h) begin
    blk_data <= data;
    blk_ctrl <= ctrl;
  end

endmodule

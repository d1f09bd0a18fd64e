module scrambler (
    input  wire        clk_h,
    input  wire        rst_dp,

    // 66b blocks from encoder_66b
    input  wire        blk_valid,
    input  wire        blk_is_data,
    input  wire [63:0] blk_payload,

    // scrambled blocks, to transcoder
    output reg         scr_valid,
    output reg         scr_is_data,
    output reg  [63:0] scr_payload
);

    // history[57] is the newest scrambled bit
    reg  [57:0]  history;
    reg  [121:0] line;
    integer      i;

    // out_i = in_i ^ out_(i-39) ^ out_(i-58); line holds history below the new bits
    always @(*) begin
        line = {64'd0, history};
        for (i = 0; i < 64; i = i + 1) begin
            line[58 + i] = blk_payload[i] ^ line[19 + i] ^ line[i];
        end
    end

    always @(posedge clk_h) begin
        if (rst_dp) begin
            history <= {58{1'b1}};
            scr_valid <= 1'b0;
        end else begin
            if (blk_valid) begin
                history <= line[121:64];
            end
            scr_valid <= blk_valid;
        end
        scr_is_data <= blk_is_data;
        scr_payload <= line[121:58];
    end

endmodule

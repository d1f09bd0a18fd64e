module transcoder (
    input  wire         clk_h,
    input  wire         rst_dp,

    // scrambled blocks from scrambler
    input  wire         scr_valid,
    input  wire         scr_is_data,
    input  wire [63:0]  scr_payload,

    // transcoded block i, x[0] at bit 257 i mod 20, held until the next one, to tx_symbol_gearbox
    output reg  [275:0] tc_block
);

    reg  [1:0]   position;
    reg  [4:0]   offset;
    reg  [191:0] held_payload;
    reg  [2:0]   held_is_data;

    wire [255:0] payloads;
    wire [3:0]   is_data;
    wire         all_data;
    reg  [1:0]   first_control;
    reg  [256:0] block;
    integer      k;
    integer      m;
    reg  [1:0]   index;

    // collect blocks 0..2 of a group
    always @(posedge clk_h) begin
        if (rst_dp) begin
            position <= 2'd0;
        end else if (scr_valid) begin
            position <= position + 2'd1;
        end
    end

    always @(posedge clk_h) begin
        if (scr_valid) begin
            case (position)
                2'd0: begin
                    held_payload[63:0] <= scr_payload;
                    held_is_data[0] <= scr_is_data;
                end
                2'd1: begin
                    held_payload[127:64] <= scr_payload;
                    held_is_data[1] <= scr_is_data;
                end
                2'd2: begin
                    held_payload[191:128] <= scr_payload;
                    held_is_data[2] <= scr_is_data;
                end
                default: begin
                end
            endcase
        end
    end

    // build the 257-bit block with block 3 taken straight from the input
    assign payloads = {scr_payload, held_payload};
    assign is_data  = {scr_is_data, held_is_data};
    assign all_data = &is_data;

    always @(*) begin
        first_control = 2'd3;
        index = 2'd3;
        for (k = 3; k >= 0; k = k - 1) begin
            if (!is_data[k]) begin
                first_control = index;
            end
            index = index - 2'd1;
        end
    end

    // Bits after the first control block's dropped nibble sit where the
    // all-data layout puts them, so each bit picks from two positions only.
    always @(*) begin
        block[0] = all_data;
        for (m = 1; m < 5; m = m + 1) begin
            block[m] = all_data ? payloads[m - 1] : is_data[m - 1];
        end
        for (m = 5; m < 257; m = m + 1) begin
            if (all_data || m >= 5 + 64 * first_control) begin
                block[m] = payloads[m - 1];
            end else begin
                block[m] = payloads[m - 5];
            end
        end
    end

    // Block i is placed at its bit position within the symbol pair here, so
    // that the clk_f gearbox takes it register to register.
    always @(posedge clk_h) begin
        if (rst_dp) begin
            offset <= 5'd0;
            tc_block <= 276'd0;
        end else if (scr_valid && position == 2'd3) begin
            offset <= (offset >= 5'd3) ? offset - 5'd3 : offset + 5'd17;
            tc_block <= {19'd0, block} << offset;
        end
    end

endmodule

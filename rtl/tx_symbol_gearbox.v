module tx_symbol_gearbox (
    input  wire         clk_f,
    input  wire         rst_dp,

    // placed transcoded block from the transcoder's clk_h register
    input  wire [275:0] tc_block,

    // symbol pairs, one per clk_f cycle, to rs_encoder
    output wire [19:0]  sym_pair,
    output reg          sym_first,
    output reg          sym_message,
    output reg          sym_live
);

    localparam FRAME_CYCLES  = 264;
    localparam MESSAGE_PAIRS = 257;
    localparam ACC_BITS      = 276;

    // Frame 0 is the clk_f cycle 55 after release, so the first PMA word of
    // codeword 0 is loaded at the clk_q edge 16 after release.
    localparam [8:0] FRAME_RESET = 9'd208;

    reg  [8:0]          frame;
    reg                 load;
    reg                 load_first;
    reg  [ACC_BITS-1:0] accumulator;

    wire [8:0]          frame_next;
    wire [8:0]          frame_after;

    // transcoded block i starts in pair floor(257 i / 20)
    function load_pair;
        input [8:0] f;
        integer i;
        reg [8:0] pair;
        reg [5:0] offset;
        begin
            load_pair = 1'b0;
            pair = 9'd0;
            offset = 6'd0;
            for (i = 0; i < 20; i = i + 1) begin
                if (f == pair) begin
                    load_pair = 1'b1;
                end
                pair = pair + 9'd12;
                offset = offset + 6'd17;
                if (offset >= 6'd20) begin
                    pair = pair + 9'd1;
                    offset = offset - 6'd20;
                end
            end
        end
    endfunction

    // frame counter and load decode, one cycle ahead of the load edge
    assign frame_next  = (frame == FRAME_CYCLES - 1) ? 9'd0 : frame + 9'd1;
    assign frame_after = (frame_next == FRAME_CYCLES - 1) ? 9'd0 : frame_next + 9'd1;

    always @(posedge clk_f) begin
        if (rst_dp) begin
            frame <= FRAME_RESET;
            load <= 1'b0;
            load_first <= 1'b0;
            sym_first <= 1'b0;
            sym_message <= 1'b0;
            sym_live <= 1'b0;
        end else begin
            frame <= frame_next;
            load <= load_pair(frame_after);
            load_first <= frame_after == 9'd0;
            sym_first <= frame_next == 9'd0;
            sym_message <= frame_next < MESSAGE_PAIRS;
            sym_live <= sym_live | (frame_next == 9'd0);
        end
    end

    // bit accumulator, pair in bits 19:0
    always @(posedge clk_f) begin
        if (rst_dp) begin
            accumulator <= {ACC_BITS{1'b0}};
        end else if (load_first) begin
            accumulator <= tc_block;
        end else if (load) begin
            accumulator <= (accumulator >> 20) | tc_block;
        end else begin
            accumulator <= accumulator >> 20;
        end
    end

    assign sym_pair = accumulator[19:0];

endmodule

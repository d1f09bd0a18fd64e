module encoder_66b (
    input  wire        clk_h,
    input  wire        rst_dp,

    // head of the ingress reserve
    input  wire        enc_avail,
    input  wire [63:0] enc_data,
    input  wire [7:0]  enc_ctrl,
    output wire        enc_take,

    // 66b blocks in schedule slots, to scrambler (blk_is_data = data sync header)
    output reg         blk_valid,
    output reg         blk_is_data,
    output reg  [63:0] blk_payload
);

    localparam SLOTS = 132;

    // The slot counter reads 0 in the clk_h cycle 21 after release, so that
    // the last take for transcoded block i comes 3 cycles before the symbol
    // gearbox loads that block.
    localparam [7:0] SLOT_RESET = 8'd110;

    localparam [7:0] TYPE_HYPERFRAME = 8'h78;
    localparam [7:0] TYPE_CONTROL    = 8'h1E;
    localparam [7:0] TYPE_CPRI_WORD  = 8'h4B;
    localparam [6:0] CODE_IDLE       = 7'h00;
    localparam [6:0] CODE_ERROR      = 7'h1E;

    reg  [7:0]  slot;
    reg         running;
    reg         take_slot;
    wire [7:0]  slot_next;
    wire        running_next;

    reg  [63:0] payload;
    reg         is_data;
    integer     k;

    // takes: 4 consecutive slots from slot floor(257 i / 40), i = 0..19
    function take_scheduled;
        input [7:0] s;
        integer g;
        integer start;
        integer value;
        begin
            take_scheduled = 1'b0;
            value = {24'd0, s};
            for (g = 0; g < 20; g = g + 1) begin
                start = (257 * g) / 40;
                if (value >= start && value <= start + 3) begin
                    take_scheduled = 1'b1;
                end
            end
        end
    endfunction

    // codeword schedule
    assign slot_next    = (slot == SLOTS - 1) ? 8'd0 : slot + 8'd1;
    assign running_next = running | (slot_next == 8'd0);

    always @(posedge clk_h) begin
        if (rst_dp) begin
            slot <= SLOT_RESET;
            running <= 1'b0;
            take_slot <= 1'b0;
        end else begin
            slot <= slot_next;
            running <= running_next;
            take_slot <= running_next & take_scheduled(slot_next);
        end
    end

    assign enc_take = take_slot & enc_avail;

    // block mapping
    always @(*) begin
        is_data = 1'b0;
        payload = {56'd0, TYPE_CONTROL};
        if (!enc_avail) begin
            for (k = 0; k < 8; k = k + 1) begin
                payload[8 + 7 * k +: 7] = CODE_IDLE;
            end
        end else if (enc_ctrl == 8'h00) begin
            is_data = 1'b1;
            payload = enc_data;
        end else if (enc_ctrl == 8'h01 && enc_data[7:0] == 8'hFB) begin
            payload = {enc_data[63:8], TYPE_HYPERFRAME};
        end else if (enc_ctrl == 8'h01 && enc_data[7:0] == 8'h9C) begin
            payload = {enc_data[63:8], TYPE_CPRI_WORD};
        end else if (enc_ctrl == 8'hFF) begin
            for (k = 0; k < 8; k = k + 1) begin
                payload[8 + 7 * k +: 7] = (enc_data[8 * k +: 8] == 8'h07) ? CODE_IDLE : CODE_ERROR;
            end
        end else begin
            for (k = 0; k < 8; k = k + 1) begin
                payload[8 + 7 * k +: 7] = CODE_ERROR;
            end
        end
    end

    always @(posedge clk_h) begin
        if (rst_dp) begin
            blk_valid <= 1'b0;
        end else begin
            blk_valid <= take_slot;
        end
        blk_is_data <= is_data;
        blk_payload <= payload;
    end

endmodule

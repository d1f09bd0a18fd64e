module clock_divider (
    input  wire       clk_f,
    input  wire       test_mode,
    input  wire       rst_req,
    output wire       clk_h,
    output wire       clk_q,
    output reg  [1:0] phase,
    output wire       block_rst
);

    reg  [3:0] req_history;
    reg  [3:0] release_count;
    reg        block_rst_hold;
    reg        h_recent;
    reg  [2:0] q_recent;
    wire       div_clear;
    wire       enable_h;
    wire       enable_q;

    // clear for 4 cycles after each change of the reset request
    always @(posedge clk_f) begin
        req_history <= {req_history[2:0], rst_req};
    end

    assign div_clear = rst_req ^ req_history[3];

    // phase 3 ends at a clk_q and clk_h edge, phase 1 at a clk_h edge
    always @(posedge clk_f) begin
        if (div_clear) begin
            phase <= 2'd3;
        end else begin
            phase <= phase + 2'd1;
        end
    end

    // release 12 cycles after the clear ends, at the edge before a clk_q edge
    always @(posedge clk_f) begin
        if (rst_req) begin
            release_count <= 4'd0;
            block_rst_hold <= 1'b1;
        end else begin
            if (release_count != 4'd15) begin
                release_count <= release_count + 4'd1;
            end
            if (release_count >= 4'd14 && phase == 2'd2) begin
                block_rst_hold <= 1'b0;
            end
        end
    end

    assign block_rst = test_mode ? rst_req : block_rst_hold;

    // divided clocks are clk_f pulses passed by clock gates, so every edge is a clk_f edge;
    // the clear parks both low, and test_mode holds both gates open
    assign enable_h = phase[0] & ~div_clear & ~h_recent;
    assign enable_q = (phase == 2'd3) & ~div_clear & ~(|q_recent);

    // no pulse within 2 (clk_h) or 4 (clk_q) cycles of the last, even from a power-up state
    // or a clear cut short
    always @(posedge clk_f) begin
        h_recent <= enable_h;
        q_recent <= {q_recent[1:0], enable_q};
    end

    clock_gate u_gate_h (
        .clk(clk_f),
        .en(enable_h),
        .test_en(test_mode),
        .gclk(clk_h)
    );

    clock_gate u_gate_q (
        .clk(clk_f),
        .en(enable_q),
        .test_en(test_mode),
        .gclk(clk_q)
    );

endmodule

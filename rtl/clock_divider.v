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
    reg        div_h;
    reg        div_q;
    wire       div_clear;

    // clear for 4 cycles after each change of the reset request
    always @(posedge clk_f) begin
        req_history <= {req_history[2:0], rst_req};
    end

    assign div_clear = rst_req ^ req_history[3];

    // divided clocks run in reset; the clear parks both low, so rising edges never come early
    always @(posedge clk_f) begin
        if (div_clear) begin
            div_h <= 1'b0;
            div_q <= 1'b0;
            phase <= 2'd3;
        end else begin
            div_h <= ~div_h;
            div_q <= div_h ? div_q : ~div_q;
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

    clock_mux u_mux_h (
        .clk_divided(div_h),
        .clk_line(clk_f),
        .select_line(test_mode),
        .clk_out(clk_h)
    );

    clock_mux u_mux_q (
        .clk_divided(div_q),
        .clk_line(clk_f),
        .select_line(test_mode),
        .clk_out(clk_q)
    );

endmodule

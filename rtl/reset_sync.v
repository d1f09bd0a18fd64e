module reset_sync (
    input  wire clk_f,
    input  wire rst_n_async,
    input  wire test_mode,
    output wire rst_req,
    output wire rst_direct
);

    wire tie_high;
    wire stage1_qn;
    wire stage1_d2;
    wire stage2_qn;
    reg  settle1;
    reg  settle2;

    TIEHIx1_ASAP7_75t_L u_tie (
        .H(tie_high)
    );

    // capture stages: QN is preset high while the pin is low
    DFFASRHQNx1_ASAP7_75t_L u_stage1 (
        .CLK(clk_f),
        .D(tie_high),
        .RESETN(rst_n_async),
        .SETN(tie_high),
        .QN(stage1_qn)
    );

    INVx2_ASAP7_75t_L u_stage1_inv (
        .A(stage1_qn),
        .Y(stage1_d2)
    );

    DFFASRHQNx1_ASAP7_75t_L u_stage2 (
        .CLK(clk_f),
        .D(stage1_d2),
        .RESETN(rst_n_async),
        .SETN(tie_high),
        .QN(stage2_qn)
    );

    // two plain stages, so that no synchronous reset follows the pin's assertion edge
    always @(posedge clk_f) begin
        settle1 <= stage2_qn;
        settle2 <= settle1;
    end

    assign rst_direct = ~rst_n_async;

    assign rst_req = test_mode ? rst_direct : settle2;

endmodule

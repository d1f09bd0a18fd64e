module reset_sync (
    input  wire clk_f,
    input  wire rst_n_async,
    input  wire test_mode,
    output wire rst_req
);

    wire tie_high;
    wire stage1_qn;
    wire stage1_d2;
    wire stage2_qn;
    wire rst_direct;
    wire functional_mode;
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

    // test_mode bypass as its own cells, so that in functional mode the pin reaches only the capture stages
    INVx2_ASAP7_75t_L u_pin_inv (
        .A(rst_n_async),
        .Y(rst_direct)
    );

    INVx2_ASAP7_75t_L u_mode_inv (
        .A(test_mode),
        .Y(functional_mode)
    );

    AO22x2_ASAP7_75t_L u_bypass (
        .A1(settle2),
        .A2(functional_mode),
        .B1(rst_direct),
        .B2(test_mode),
        .Y(rst_req)
    );

endmodule

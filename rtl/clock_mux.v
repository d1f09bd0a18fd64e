module clock_mux (
    input  wire clk_divided,
    input  wire clk_line,
    input  wire select_line,
    output wire clk_out
);

    wire select_divided;

    INVx2_ASAP7_75t_L u_select_inv (
        .A(select_line),
        .Y(select_divided)
    );

    // and-or select, glitch free because select_line only changes in reset
    AO22x2_ASAP7_75t_L u_mux (
        .A1(clk_divided),
        .A2(select_divided),
        .B1(clk_line),
        .B2(select_line),
        .Y(clk_out)
    );

endmodule

module adelboden_fec3 (
    input  wire         clk_f,
    input  wire         rst_n,
    input  wire [2:0]   rst_link_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out,

    input  wire [191:0] fr_tx_data,
    input  wire [23:0]  fr_tx_ctrl,
    input  wire [2:0]   fr_tx_valid,
    output wire [2:0]   fr_tx_ready,
    output wire [191:0] fr_rx_data,
    output wire [23:0]  fr_rx_ctrl,
    output wire [2:0]   fr_rx_valid,
    output wire         clk_h_out,

    output wire [239:0] pma_tx_data,
    input  wire [239:0] pma_rx_data,
    output wire         clk_q_out
);

    adelboden_fec #(
        .LINKS(3)
    ) u_fec (
        .clk_f(clk_f),
        .rst_n(rst_n),
        .rst_link_n(rst_link_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .fr_tx_data(fr_tx_data),
        .fr_tx_ctrl(fr_tx_ctrl),
        .fr_tx_valid(fr_tx_valid),
        .fr_tx_ready(fr_tx_ready),
        .fr_rx_data(fr_rx_data),
        .fr_rx_ctrl(fr_rx_ctrl),
        .fr_rx_valid(fr_rx_valid),
        .clk_h_out(clk_h_out),
        .pma_tx_data(pma_tx_data),
        .pma_rx_data(pma_rx_data),
        .clk_q_out(clk_q_out)
    );

endmodule

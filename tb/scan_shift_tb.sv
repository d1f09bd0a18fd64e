`timescale 1ns/1ps

// the link count comes from the define LINKS (2 when undefined): 2 tests the netlist of adelboden_fec,
// 3 that of adelboden_fec3
`ifndef LINKS
`define LINKS 2
`endif

module scan_shift_tb;

    `include "scan_chains.svh"

    localparam int LINKS = `LINKS;
    localparam real PERIOD_NS = 4.0;

    // twice the longest chain, so that every chain is compared over more than its length, and at least the
    // 1600 cycles of the two-link block
    function automatic int longest_chain();
        int longest;
        longest = 0;
        for (int chain = 0; chain < 16; chain++)
            if (CHAIN_LENGTH[chain] > longest)
                longest = CHAIN_LENGTH[chain];
        return longest;
    endfunction
    localparam int SHIFT_CYCLES = (2 * longest_chain() > 1600) ? 2 * longest_chain() : 1600;

    reg         clk_f = 1'b0;
    reg         scan_en = 1'b1;
    reg  [15:0] scan_in = '0;
    wire [15:0] scan_out;
    wire [LINKS-1:0]    fr_tx_ready;
    wire [64*LINKS-1:0] fr_rx_data;
    wire [8*LINKS-1:0]  fr_rx_ctrl;
    wire [LINKS-1:0]    fr_rx_valid;
    wire [80*LINKS-1:0] pma_tx_data;
    wire                clk_h_out;
    wire                clk_q_out;

    // the design under test, chosen by the link count
`define SCAN_SHIFT_TB_PORTS \
        .clk_f(clk_f), .rst_n(1'b1), .rst_link_n({LINKS{1'b1}}), .test_mode(1'b1), .scan_en(scan_en), \
        .scan_in(scan_in), .scan_out(scan_out), .fr_tx_data('0), .fr_tx_ctrl('0), .fr_tx_valid('0), \
        .fr_tx_ready(fr_tx_ready), .fr_rx_data(fr_rx_data), .fr_rx_ctrl(fr_rx_ctrl), .fr_rx_valid(fr_rx_valid), \
        .clk_h_out(clk_h_out), .pma_tx_data(pma_tx_data), .pma_rx_data('0), .clk_q_out(clk_q_out)

    if (LINKS == 2) begin : g_top
        adelboden_fec dut (`SCAN_SHIFT_TB_PORTS);
    end else if (LINKS == 3) begin : g_top
        adelboden_fec3 dut (`SCAN_SHIFT_TB_PORTS);
    end else begin : g_top
        initial $fatal(1, "SCAN FAIL no top for LINKS = %0d", LINKS);
    end

    always #(PERIOD_NS / 2.0) clk_f = ~clk_f;

    bit [SHIFT_CYCLES-1:0] pattern [16];
    int failures = 0;
    int compared = 0;

    initial begin
        // a pseudo-random pattern a chain, applied after the falling edge
        for (int chain = 0; chain < 16; chain++) begin
            for (int t = 0; t < SHIFT_CYCLES; t++) begin
                pattern[chain][t] = $urandom_range(0, 1);
            end
        end
        for (int t = 0; t < SHIFT_CYCLES; t++) begin
            @(negedge clk_f);
            for (int chain = 0; chain < 16; chain++) begin
                scan_in[chain] = pattern[chain][t];
            end
            // scan_out after cycle t holds what entered CHAIN_LENGTH cycles earlier
            for (int chain = 0; chain < 16; chain++) begin
                int entered;
                entered = t - CHAIN_LENGTH[chain];
                if (entered >= 0) begin
                    compared++;
                    if (scan_out[chain] !== (pattern[chain][entered] ^ CHAIN_INVERTED[chain])) begin
                        failures++;
                        if (failures <= 16) begin
                            $display("SCAN FAIL chain %0d cycle %0d: scan_out %b, expected %b", chain, t,
                                     scan_out[chain], pattern[chain][entered] ^ CHAIN_INVERTED[chain]);
                        end
                    end
                end
            end
        end
        $display("SCAN compared %0d bits over 16 chains, %0d failures", compared, failures);
        for (int chain = 0; chain < 16; chain++) begin
            $display("SCAN chain %0d length %0d inverted %0d", chain, CHAIN_LENGTH[chain], CHAIN_INVERTED[chain]);
        end
        if (failures == 0 && compared > 0) begin
            $display("SCAN PASS");
        end else begin
            $error("SCAN FAIL");
        end
        $finish;
    end

endmodule

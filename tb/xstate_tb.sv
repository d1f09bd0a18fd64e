`timescale 1ns/1ps

// the link count comes from the define LINKS (2 when undefined): 2 tests adelboden_fec, 3 adelboden_fec3
`ifndef LINKS
`define LINKS 2
`endif

module xstate_tb;

    localparam int LINKS = `LINKS;
    localparam real PERIOD_NS = 0.822;

    reg                 clk_f = 1'b0;
    reg                 rst_n = 1'b0;
    reg  [LINKS-1:0]    rst_link_n = '1;
    reg  [64*LINKS-1:0] fr_tx_data = '0;
    reg  [8*LINKS-1:0]  fr_tx_ctrl = '0;
    reg  [LINKS-1:0]    fr_tx_valid = '0;
    reg  [80*LINKS-1:0] pma_rx_data = '0;
    wire [LINKS-1:0]    fr_tx_ready;
    wire [64*LINKS-1:0] fr_rx_data;
    wire [8*LINKS-1:0]  fr_rx_ctrl;
    wire [LINKS-1:0]    fr_rx_valid;
    wire [80*LINKS-1:0] pma_tx_data;
    wire                clk_h_out;
    wire                clk_q_out;
    wire [15:0]         scan_out;

    // the design under test, chosen by the link count
`define XSTATE_TB_PORTS \
        .clk_f(clk_f), .rst_n(rst_n), .rst_link_n(rst_link_n), .test_mode(1'b0), .scan_en(1'b0), \
        .scan_in(16'd0), .scan_out(scan_out), .fr_tx_data(fr_tx_data), .fr_tx_ctrl(fr_tx_ctrl), \
        .fr_tx_valid(fr_tx_valid), .fr_tx_ready(fr_tx_ready), .fr_rx_data(fr_rx_data), .fr_rx_ctrl(fr_rx_ctrl), \
        .fr_rx_valid(fr_rx_valid), .clk_h_out(clk_h_out), .pma_tx_data(pma_tx_data), .pma_rx_data(pma_rx_data), \
        .clk_q_out(clk_q_out)

    if (LINKS == 2) begin : g_top
        adelboden_fec dut (`XSTATE_TB_PORTS);
    end else if (LINKS == 3) begin : g_top
        adelboden_fec3 dut (`XSTATE_TB_PORTS);
    end else begin : g_top
        initial $fatal(1, "XSTATE FAIL no top for LINKS = %0d", LINKS);
    end

    always #(PERIOD_NS / 2.0) clk_f = ~clk_f;

    int  cycle = 0;
    int  failures = 0;
    int  delivered = 0;
    int  delivered_link [LINKS];
    bit  checking = 0;
    bit  in_reset = 0;
    int  rx_word = 0;
    longint unsigned counter = 1;

    always @(posedge clk_f) cycle <= cycle + 1;

    // loopback through one register, with symbol errors in chosen words
    always @(posedge clk_q_out) begin
        logic [80*LINKS-1:0] line;
        line = pma_tx_data;
        rx_word = rx_word + 1;
        // 7 errors in one codeword, then 9 in another (8 in one word and 1 in the next)
        if (rx_word == 300 || rx_word == 440 || rx_word == 441) begin
            for (int link = 0; link < LINKS; link++) begin
                for (int symbol = 0; symbol < 8; symbol++) begin
                    if (rx_word == 300 && symbol == 7) continue;
                    if (rx_word == 441 && symbol != 3) continue;
                    line[80*link + 10*symbol] = ~line[80*link + 10*symbol];
                end
            end
        end
        pma_rx_data <= line;
    end

    // framer offers a counting data word whenever the link is ready
    always @(posedge clk_h_out) begin
        for (int link = 0; link < LINKS; link++) begin
            if (fr_tx_valid[link] && fr_tx_ready[link]) begin
                counter = counter + 1;
            end
        end
        for (int link = 0; link < LINKS; link++) begin
            fr_tx_valid[link] <= (rst_n === 1'b1);
            fr_tx_data[64*link +: 64] <= counter;
            fr_tx_ctrl[8*link +: 8] <= 8'h00;
        end
    end

    function automatic string per_link();
        string text;
        text = "";
        for (int link = 0; link < LINKS; link++)
            text = {text, $sformatf(" %0d", delivered_link[link])};
        return text;
    endfunction

    task automatic complain(input string what);
        failures++;
        if (failures <= 20) begin
            $display("XSTATE FAIL cycle %0d: %s", cycle, what);
        end
    endtask

    // no unknown control output once the divider is known
    always @(posedge clk_f) begin
        if (checking) begin
            if ($isunknown(clk_h_out) || $isunknown(clk_q_out)) complain("forwarded clock unknown");
            if ($isunknown(fr_tx_ready)) complain("fr_tx_ready unknown");
            if ($isunknown(fr_rx_valid)) complain("fr_rx_valid unknown");
            if ($isunknown(fr_rx_ctrl)) complain("fr_rx_ctrl unknown");
            if ($isunknown(pma_tx_data)) complain("pma_tx_data unknown");
            for (int link = 0; link < LINKS; link++) begin
                if (fr_rx_valid[link] === 1'b1 && $isunknown(fr_rx_data[64*link +: 64])) complain("fr_rx_data unknown while valid");
            end
        end
        if (in_reset) begin
            if (fr_tx_ready !== '0) complain("fr_tx_ready high in reset");
            if (fr_rx_valid !== '0) complain("fr_rx_valid high in reset");
            if (pma_tx_data !== '0) complain("pma_tx_data not zero in reset");
        end
    end

    always @(posedge clk_h_out) begin
        for (int link = 0; link < LINKS; link++) begin
            if (fr_rx_valid[link] === 1'b1 && fr_rx_ctrl[8*link +: 8] === 8'h00) begin
                delivered++;
                delivered_link[link]++;
            end
        end
    end

    initial begin
        for (int link = 0; link < LINKS; link++)
            delivered_link[link] = 0;
        // rst_n low from an unknown start
        repeat (20) @(posedge clk_f);
        #0.1 rst_n = 1'b1;
        repeat (40) @(posedge clk_f);
        checking = 1;

        // through the first lock and the error codewords
        repeat (66 * 4 * 9) @(posedge clk_f);

        // a second rst_n in mid-traffic, now from a known state
        #0.1 rst_n = 1'b0;
        repeat (8) @(posedge clk_f);
        in_reset = 1;
        repeat (12) @(posedge clk_f);
        in_reset = 0;
        #0.1 rst_n = 1'b1;
        repeat (66 * 4 * 4) @(posedge clk_f);

        if (delivered < 200) complain($sformatf("only %0d data words delivered", delivered));
        // every link decodes, so each one is checked through the first lock and the error codewords
        for (int link = 0; link < LINKS; link++)
            if (delivered_link[link] < 200 / LINKS)
                complain($sformatf("link %0d delivered only %0d data words", link, delivered_link[link]));
        $display("XSTATE %0d links, data words delivered by link:%s", LINKS, per_link());
        $display("XSTATE delivered %0d data words, %0d failures", delivered, failures);
        if (failures == 0) begin
            $display("XSTATE PASS");
        end else begin
            $error("XSTATE FAIL");
        end
        $finish;
    end

endmodule

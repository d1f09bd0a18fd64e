module adelboden_fec #(
    parameter LINKS = 2
) (
    input  wire                clk_f,
    input  wire                rst_n,
    input  wire [LINKS-1:0]    rst_link_n,
    input  wire                test_mode,
    input  wire                scan_en,
    input  wire [15:0]         scan_in,
    output wire [15:0]         scan_out,

    input  wire [64*LINKS-1:0] fr_tx_data,
    input  wire [8*LINKS-1:0]  fr_tx_ctrl,
    input  wire [LINKS-1:0]    fr_tx_valid,
    output wire [LINKS-1:0]    fr_tx_ready,
    output wire [64*LINKS-1:0] fr_rx_data,
    output wire [8*LINKS-1:0]  fr_rx_ctrl,
    output wire [LINKS-1:0]    fr_rx_valid,
    output wire                clk_h_out,

    output wire [80*LINKS-1:0] pma_tx_data,
    input  wire [80*LINKS-1:0] pma_rx_data,
    output wire                clk_q_out
);

    wire       clk_h;
    wire       clk_q;
    wire [1:0] phase;
    wire       block_rst_req;
    wire       block_rst;

    wire [LINKS-1:0]     link_rst_dp;
    wire [140*LINKS-1:0] syn_load_value;
    wire [LINKS-1:0]     syn_load;
    wire [80*LINKS-1:0]  res_lambda;
    wire [70*LINKS-1:0]  res_omega;
    wire [4*LINKS-1:0]   res_length;

    // scan chains are stitched in the layout
    assign scan_out = 16'd0;

    // clocks and block reset
    reset_sync u_reset_block (
        .clk_f(clk_f),
        .rst_n_async(rst_n),
        .test_mode(test_mode),
        .rst_req(block_rst_req)
    );

    clock_divider u_clock_divider (
        .clk_f(clk_f),
        .test_mode(test_mode),
        .rst_req(block_rst_req),
        .clk_h(clk_h),
        .clk_q(clk_q),
        .phase(phase),
        .block_rst(block_rst)
    );

    assign clk_h_out = clk_h;
    assign clk_q_out = clk_q;

    // shared solver
    bm_solver #(
        .LINKS(LINKS)
    ) u_bm_solver (
        .clk_f(clk_f),
        .rst_f(block_rst),
        .rst_link(link_rst_dp),
        .syn_load(syn_load),
        .syn_value(syn_load_value),
        .res_lambda(res_lambda),
        .res_omega(res_omega),
        .res_length(res_length),
        .test_en(scan_en)
    );

    genvar link;
    generate
        for (link = 0; link < LINKS; link = link + 1) begin : gen_link

            wire link_rst_req;
            wire rst_cfg;
            wire rst_dp;
            wire gate_en;
            wire gclk_f;
            wire gclk_h;
            wire gclk_q;
            wire link_enable;
            wire fec_enable;

            // transmit chain
            wire        enc_avail;
            wire [63:0] enc_data;
            wire [7:0]  enc_ctrl;
            wire        enc_take;
            wire        req_valid;
            wire [63:0] req_word;
            wire        blk_valid;
            wire        blk_is_data;
            wire [63:0] blk_payload;
            wire        scr_valid;
            wire        scr_is_data;
            wire [63:0] scr_payload;
            wire [275:0] tc_block;
            wire [19:0] sym_pair;
            wire        sym_first;
            wire        sym_message;
            wire        sym_live;
            wire [19:0] rs_pair;

            // receive front
            wire [19:0] pair;
            wire        pair_first;
            wire        pair_last;
            wire        anchor;
            wire [6:0]  align_word;
            wire [6:0]  align_slip;
            wire        syn_done;
            wire        syn_zero;
            wire        syn_few;
            wire        syn_enable;
            wire        read_start;
            wire        read_deliver;
            wire        locked;
            wire        lock_lost_evt;
            wire        rd_valid;
            wire        rd_first;
            wire        rd_deliver;
            wire [19:0] rd_pair;

            // correction
            wire        cor_valid;
            wire        cor_first;
            wire        cor_deliver;
            wire [19:0] cor_pair;
            wire        cw_done;
            wire        cw_correctable;
            wire [2:0]  cw_roots;
            wire        corr_evt;
            wire [2:0]  corr_symbols;
            wire        uncorr_evt;

            // receive back end
            wire        gb_valid;
            wire        gb_first;
            wire        gb_deliver;
            wire [39:0] gb_word;
            wire        dt_valid;
            wire        dt_deliver;
            wire [1:0]  dt_sync;
            wire [63:0] dt_payload;
            wire        ds_valid;
            wire        ds_deliver;
            wire [1:0]  ds_sync;
            wire [63:0] ds_payload;
            wire        dec_valid;
            wire [63:0] dec_data;
            wire [7:0]  dec_ctrl;
            wire        resp_ready;
            wire        resp_valid;
            wire [63:0] resp_word;

            // link reset, disable and clock gates
            reset_sync u_reset_link (
                .clk_f(clk_f),
                .rst_n_async(rst_link_n[link]),
                .test_mode(test_mode),
                .rst_req(link_rst_req)
            );

            link_control u_link_control (
                .clk_f(clk_f),
                .phase(phase),
                .test_mode(test_mode),
                .block_rst(block_rst),
                .link_rst_req(link_rst_req),
                .link_enable(link_enable),
                .rst_cfg(rst_cfg),
                .rst_dp(rst_dp),
                .gate_en(gate_en)
            );

            assign link_rst_dp[link] = rst_dp;

            clock_gate u_gate_f (
                .clk(clk_f),
                .en(gate_en),
                .test_en(scan_en),
                .gclk(gclk_f)
            );

            clock_gate u_gate_h (
                .clk(clk_h),
                .en(gate_en),
                .test_en(scan_en),
                .gclk(gclk_h)
            );

            clock_gate u_gate_q (
                .clk(clk_q),
                .en(gate_en),
                .test_en(scan_en),
                .gclk(gclk_q)
            );

            // configuration path, off the link gates
            tx_ingress u_tx_ingress (
                .clk_h(clk_h),
                .rst_cfg(rst_cfg),
                .rst_dp(rst_dp),
                .link_enable(link_enable),
                .fr_tx_data(fr_tx_data[64*link +: 64]),
                .fr_tx_ctrl(fr_tx_ctrl[8*link +: 8]),
                .fr_tx_valid(fr_tx_valid[link]),
                .fr_tx_ready(fr_tx_ready[link]),
                .enc_avail(enc_avail),
                .enc_data(enc_data),
                .enc_ctrl(enc_ctrl),
                .enc_take(enc_take),
                .req_valid(req_valid),
                .req_word(req_word)
            );

            link_registers #(
                .LINKS(LINKS)
            ) u_link_registers (
                .clk_h(clk_h),
                .rst_cfg(rst_cfg),
                .test_en(scan_en),
                .req_valid(req_valid),
                .req_word(req_word),
                .resp_ready(resp_ready),
                .resp_valid(resp_valid),
                .resp_word(resp_word),
                .corr_evt(corr_evt),
                .corr_symbols(corr_symbols),
                .uncorr_evt(uncorr_evt),
                .lock_lost_evt(lock_lost_evt),
                .locked(locked),
                .link_enable(link_enable),
                .fec_enable(fec_enable)
            );

            rx_egress u_rx_egress (
                .clk_h(clk_h),
                .rst_cfg(rst_cfg),
                .rst_dp(rst_dp),
                .blk_valid(dec_valid),
                .blk_data(dec_data),
                .blk_ctrl(dec_ctrl),
                .resp_ready(resp_ready),
                .resp_valid(resp_valid),
                .resp_word(resp_word),
                .fr_rx_valid(fr_rx_valid[link]),
                .fr_rx_data(fr_rx_data[64*link +: 64]),
                .fr_rx_ctrl(fr_rx_ctrl[8*link +: 8])
            );

            // transmit datapath
            encoder_66b u_encoder_66b (
                .clk_h(gclk_h),
                .rst_dp(rst_dp),
                .enc_avail(enc_avail),
                .enc_data(enc_data),
                .enc_ctrl(enc_ctrl),
                .enc_take(enc_take),
                .blk_valid(blk_valid),
                .blk_is_data(blk_is_data),
                .blk_payload(blk_payload)
            );

            scrambler u_scrambler (
                .clk_h(gclk_h),
                .rst_dp(rst_dp),
                .blk_valid(blk_valid),
                .blk_is_data(blk_is_data),
                .blk_payload(blk_payload),
                .scr_valid(scr_valid),
                .scr_is_data(scr_is_data),
                .scr_payload(scr_payload)
            );

            transcoder u_transcoder (
                .clk_h(gclk_h),
                .rst_dp(rst_dp),
                .scr_valid(scr_valid),
                .scr_is_data(scr_is_data),
                .scr_payload(scr_payload),
                .tc_block(tc_block)
            );

            tx_symbol_gearbox u_tx_symbol_gearbox (
                .clk_f(gclk_f),
                .rst_dp(rst_dp),
                .tc_block(tc_block),
                .sym_pair(sym_pair),
                .sym_first(sym_first),
                .sym_message(sym_message),
                .sym_live(sym_live)
            );

            rs_encoder u_rs_encoder (
                .clk_f(gclk_f),
                .rst_dp(rst_dp),
                .sym_pair(sym_pair),
                .sym_first(sym_first),
                .sym_message(sym_message),
                .sym_live(sym_live),
                .rs_pair(rs_pair)
            );

            tx_pma_gearbox u_tx_pma_gearbox (
                .clk_f(gclk_f),
                .clk_q(gclk_q),
                .rst_dp(rst_dp),
                .phase(phase),
                .rs_pair(rs_pair),
                .pma_tx_data(pma_tx_data[80*link +: 80])
            );

            // receive front
            rx_pma_gearbox u_rx_pma_gearbox (
                .clk_q(gclk_q),
                .clk_f(gclk_f),
                .rst_dp(rst_dp),
                .phase(phase),
                .pma_rx_data(pma_rx_data[80*link +: 80]),
                .align_word(align_word),
                .align_slip(align_slip),
                .pair(pair),
                .pair_first(pair_first),
                .pair_last(pair_last),
                .anchor(anchor)
            );

            codeword_lock #(
                .LINKS(LINKS)
            ) u_codeword_lock (
                .clk_f(gclk_f),
                .rst_dp(rst_dp),
                .phase(phase),
                .test_en(scan_en),
                .anchor(anchor),
                .pair_first(pair_first),
                .pair_last(pair_last),
                .align_word(align_word),
                .align_slip(align_slip),
                .syn_done(syn_done),
                .syn_zero(syn_zero),
                .syn_few(syn_few),
                .syn_enable(syn_enable),
                .read_start(read_start),
                .read_deliver(read_deliver),
                .cw_done(cw_done),
                .cw_correctable(cw_correctable),
                .locked(locked),
                .lock_lost_evt(lock_lost_evt)
            );

            syndrome_unit #(
                .LINKS(LINKS)
            ) u_syndrome_unit (
                .clk_f(gclk_f),
                .rst_dp(rst_dp),
                .test_en(scan_en),
                .pair(pair),
                .pair_first(pair_first),
                .pair_last(pair_last),
                .load_enable(syn_enable),
                .syn_load(syn_load[link]),
                .syn_value(syn_load_value[140*link +: 140]),
                .syn_done(syn_done),
                .syn_zero(syn_zero),
                .syn_few(syn_few)
            );

            codeword_buffer #(
                .LINKS(LINKS)
            ) u_codeword_buffer (
                .clk_f(gclk_f),
                .clk_h(clk_h),
                .rst_dp(rst_dp),
                .phase(phase),
                .test_en(scan_en),
                .pair(pair),
                .pair_first(pair_first),
                .read_start(read_start),
                .read_deliver(read_deliver),
                .rd_valid(rd_valid),
                .rd_first(rd_first),
                .rd_deliver(rd_deliver),
                .rd_pair(rd_pair)
            );

            // correction
            chien_forney u_chien_forney (
                .clk_f(gclk_f),
                .rst_dp(rst_dp),
                .fec_enable(fec_enable),
                .rd_valid(rd_valid),
                .rd_first(rd_first),
                .rd_deliver(rd_deliver),
                .rd_pair(rd_pair),
                .res_lambda(res_lambda[80*link +: 80]),
                .res_omega(res_omega[70*link +: 70]),
                .res_length(res_length[4*link +: 4]),
                .phase(phase),
                .cor_valid(cor_valid),
                .cor_first(cor_first),
                .cor_deliver(cor_deliver),
                .cor_pair(cor_pair),
                .cw_done(cw_done),
                .cw_correctable(cw_correctable),
                .cw_roots(cw_roots),
                .corr_evt(corr_evt),
                .corr_symbols(corr_symbols),
                .uncorr_evt(uncorr_evt)
            );

            // receive back end
            rx_symbol_gearbox u_rx_symbol_gearbox (
                .clk_f(gclk_f),
                .rst_dp(rst_dp),
                .phase(phase),
                .cor_valid(cor_valid),
                .cor_first(cor_first),
                .cor_deliver(cor_deliver),
                .cor_pair(cor_pair),
                .gb_valid(gb_valid),
                .gb_first(gb_first),
                .gb_deliver(gb_deliver),
                .gb_word(gb_word)
            );

            detranscoder u_detranscoder (
                .clk_h(gclk_h),
                .rst_dp(rst_dp),
                .gb_valid(gb_valid),
                .gb_first(gb_first),
                .gb_deliver(gb_deliver),
                .gb_word(gb_word),
                .dt_valid(dt_valid),
                .dt_deliver(dt_deliver),
                .dt_sync(dt_sync),
                .dt_payload(dt_payload)
            );

            descrambler u_descrambler (
                .clk_h(gclk_h),
                .rst_dp(rst_dp),
                .dt_valid(dt_valid),
                .dt_deliver(dt_deliver),
                .dt_sync(dt_sync),
                .dt_payload(dt_payload),
                .ds_valid(ds_valid),
                .ds_deliver(ds_deliver),
                .ds_sync(ds_sync),
                .ds_payload(ds_payload)
            );

            decoder_66b u_decoder_66b (
                .clk_h(gclk_h),
                .rst_dp(rst_dp),
                .ds_valid(ds_valid),
                .ds_deliver(ds_deliver),
                .ds_sync(ds_sync),
                .ds_payload(ds_payload),
                .blk_valid(dec_valid),
                .blk_data(dec_data),
                .blk_ctrl(dec_ctrl)
            );

        end
    endgenerate

endmodule

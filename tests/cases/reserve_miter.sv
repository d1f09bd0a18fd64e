module reserve_miter (
    input  wire        clk_h,
    input  wire        rst_cfg,
    input  wire        rst_dp,
    input  wire        link_enable,
    input  wire [63:0] fr_tx_data,
    input  wire [7:0]  fr_tx_ctrl,
    input  wire        fr_tx_valid,
    input  wire        enc_take
);
    wire        ready_a, ready_b, avail_a, avail_b, req_valid_a, req_valid_b;
    wire [63:0] data_a, data_b, req_word_a, req_word_b;
    wire [7:0]  ctrl_a, ctrl_b;

    tx_ingress u_a (.clk_h(clk_h), .rst_cfg(rst_cfg), .rst_dp(rst_dp), .link_enable(link_enable),
        .fr_tx_data(fr_tx_data), .fr_tx_ctrl(fr_tx_ctrl), .fr_tx_valid(fr_tx_valid), .fr_tx_ready(ready_a),
        .enc_avail(avail_a), .enc_data(data_a), .enc_ctrl(ctrl_a), .enc_take(enc_take),
        .req_valid(req_valid_a), .req_word(req_word_a));
    tx_ingress_mutant u_b (.clk_h(clk_h), .rst_cfg(rst_cfg), .rst_dp(rst_dp), .link_enable(link_enable),
        .fr_tx_data(fr_tx_data), .fr_tx_ctrl(fr_tx_ctrl), .fr_tx_valid(fr_tx_valid), .fr_tx_ready(ready_b),
        .enc_avail(avail_b), .enc_data(data_b), .enc_ctrl(ctrl_b), .enc_take(enc_take),
        .req_valid(req_valid_b), .req_word(req_word_b));

    // the reserve of the released RTL against a copy with one write enable of an entry stuck at 1
    reg started = 1'b0;
    reg enable_before = 1'b0;
    always @(posedge clk_h) begin
        started <= 1'b1;
        enable_before <= link_enable;
    end

    // start in the configuration reset. link_control raises rst_dp at the clk_h edge after the enable falls and
    // holds it past the enable's return, so the enable rises only while the datapath reset is held
    always @(*) begin
        if (!started)
            assume (rst_cfg);
        if (started && !enable_before && link_enable)
            assume (rst_dp);
    end

    always @(posedge clk_h) begin
        if (started) begin
            assert (ready_a == ready_b);
            assert (avail_a == avail_b);
            assert (!avail_a || (data_a == data_b && ctrl_a == ctrl_b));
            assert (req_valid_a == req_valid_b);
            assert (!req_valid_a || req_word_a == req_word_b);
        end
    end
endmodule

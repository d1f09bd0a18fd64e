module tx_pma_gearbox (
    input  wire        clk_f,
    input  wire        clk_q,
    input  wire        rst_dp,
    input  wire [1:0]  phase,

    // codeword pairs from rs_encoder, pair 4w in a phase 0 cycle
    input  wire [19:0] rs_pair,

    // PMA transmit port
    output reg  [79:0] pma_tx_data
);

    reg  [59:0] staged;
    reg  [79:0] word;

    // gather pairs 0..2 of a word, then hand the word over at the clk_q edge
    always @(posedge clk_f) begin
        if (rst_dp) begin
            staged <= 60'd0;
            word <= 80'd0;
        end else begin
            case (phase)
                2'd0: staged[19:0] <= rs_pair;
                2'd1: staged[39:20] <= rs_pair;
                2'd2: staged[59:40] <= rs_pair;
                default: word <= {rs_pair, staged};
            endcase
        end
    end

    always @(posedge clk_q) begin
        if (rst_dp) begin
            pma_tx_data <= 80'd0;
        end else begin
            pma_tx_data <= word;
        end
    end

endmodule

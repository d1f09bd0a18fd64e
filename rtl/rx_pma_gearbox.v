module rx_pma_gearbox (
    // clocks, reset, divider phase
    input             clk_q,
    input             clk_f,
    input             rst_dp,
    input      [1:0]  phase,

    // line input
    input      [79:0] pma_rx_data,

    // alignment from codeword_lock: anchor word number and slip 1..80
    input      [6:0]  align_word,
    input      [6:0]  align_slip,

    // symbol pairs, bits 9:0 the earlier symbol, and codeword marks
    output     [19:0] pair,
    output            pair_first,
    output            pair_last,
    output reg        anchor
);

    // word number 0 of the reset frame is the word captured at clk_q edge 18 after release
    localparam [6:0] FRAME_RESET = 7'd47;

    reg          window_load;
    reg          slip_load;
    reg  [79:0]  line_word;
    reg  [159:0] window;
    reg  [6:0]   frame_word;
    reg  [79:0]  slip_word;
    reg          word_first;
    reg          word_last;

    wire [6:0]   frame_next = (frame_word == 7'd65) ? 7'd0 : frame_word + 7'd1;
    wire [6:0]   first_word = (align_word == 7'd65) ? 7'd0 : align_word + 7'd1;
    // zeros above the window, so that a slip the lock never makes still selects defined bits
    wire [207:0] window_padded = {48'd0, window};
    wire [79:0]  slipped    = window_padded[{1'b0, align_slip} +: 80];

    // local phase decode, to keep the divider phase off the wide enables
    always @(posedge clk_f) begin
        window_load <= phase == 2'd3;
        slip_load   <= phase == 2'd0;
    end

    // line capture
    always @(posedge clk_q)
        line_word <= pma_rx_data;

    // previous and current word
    always @(posedge clk_f)
        if (window_load)
            window <= {line_word, window[159:80]};

    always @(posedge clk_f)
        if (rst_dp) begin
            frame_word <= FRAME_RESET;
            anchor     <= 1'b0;
        end else begin
            if (window_load)
                frame_word <= frame_next;
            anchor <= window_load && (frame_next == align_word);
        end

    // slip and split into pairs
    always @(posedge clk_f)
        if (slip_load)
            slip_word <= slipped;
        else
            slip_word <= {20'd0, slip_word[79:20]};

    always @(posedge clk_f)
        if (rst_dp) begin
            word_first <= 1'b0;
            word_last  <= 1'b0;
        end else if (slip_load) begin
            word_first <= frame_word == first_word;
            word_last  <= frame_word == align_word;
        end

    assign pair       = slip_word[19:0];
    assign pair_first = word_first && (phase == 2'd2);
    assign pair_last  = word_last && (phase == 2'd1);

endmodule

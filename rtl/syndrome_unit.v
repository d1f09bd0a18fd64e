module syndrome_unit #(
    parameter LINKS = 2
) (
    // clock and reset
    input              clk_f,
    input              rst_dp,
    input              test_en,

    // symbol pairs from rx_pma_gearbox
    input      [19:0]  pair,
    input              pair_first,
    input              pair_last,

    // from codeword_lock: hand this codeword to the solver
    input              load_enable,

    // to the solver
    output reg         syn_load,
    output reg [139:0] syn_value,

    // verdict inputs for codeword_lock, every codeword
    output reg         syn_done,
    output reg         syn_zero,
    output reg         syn_few
);

    // multiply by alpha^power in GF(2^10), x^10 + x^3 + 1
    function [9:0] times_alpha;
        input [9:0] value;
        input integer power;
        integer step;
        begin
            times_alpha = value;
            for (step = 0; step < power; step = step + 1)
                times_alpha = {times_alpha[8:0], 1'b0} ^ (times_alpha[9] ? 10'h009 : 10'h000);
        end
    endfunction

    reg  [139:0] term;
    reg          term_first;
    reg          term_last;
    reg  [1:0]   term_nonzero;
    reg  [139:0] sum;
    reg          sum_last;
    reg  [3:0]   nonzero_count;

    wire [139:0] term_next;
    wire [139:0] sum_next;
    wire [4:0]   count_add = {1'b0, nonzero_count} + {3'd0, term_nonzero};

    // horner step over two symbols: S_j = S_j a^2j + c_early a^j + c_late
    genvar j;
    generate
        for (j = 0; j < 14; j = j + 1) begin : root
            assign term_next[10*j +: 10] = times_alpha(pair[9:0], j) ^ pair[19:10];
            assign sum_next[10*j +: 10]  = term_first ? term[10*j +: 10]
                                         : times_alpha(sum[10*j +: 10], 2 * j) ^ term[10*j +: 10];
        end
    endgenerate

    // input products
    always @(posedge clk_f)
        term <= term_next;

    always @(posedge clk_f)
        if (rst_dp) begin
            term_first   <= 1'b0;
            term_last    <= 1'b0;
            term_nonzero <= 2'd0;
        end else begin
            term_first   <= pair_first;
            term_last    <= pair_last;
            term_nonzero <= {1'b0, |pair[9:0]} + {1'b0, |pair[19:10]};
        end

    // accumulation, nonzero count saturates at 8
    always @(posedge clk_f)
        sum <= sum_next;

    always @(posedge clk_f)
        if (rst_dp) begin
            sum_last      <= 1'b0;
            nonzero_count <= 4'd0;
        end else begin
            sum_last <= term_last;
            if (term_first)
                nonzero_count <= {2'd0, term_nonzero};
            else if (count_add > 5'd8)
                nonzero_count <= 4'd8;
            else
                nonzero_count <= count_add[3:0];
        end

    // results
    wire value_load = sum_last && load_enable;

    // at three links and more the value takes a clock only when it loads, through gates of at most 32
    // flip-flops, which frees its hold multiplexers
    genvar slice;
    generate
        if (LINKS > 2) begin : g_held_value
            for (slice = 0; slice < 5; slice = slice + 1) begin : g_slice
                localparam integer LOW = 32 * slice;
                localparam integer WIDTH = (slice < 4) ? 32 : 12;
                wire held_clk;

                clock_gate u_held_gate (
                    .clk(clk_f),
                    .en(value_load),
                    .test_en(test_en),
                    .gclk(held_clk)
                );

                always @(posedge held_clk)
                    syn_value[LOW +: WIDTH] <= sum[LOW +: WIDTH];
            end
        end else begin : g_value_enable
            always @(posedge clk_f)
                if (value_load)
                    syn_value <= sum;
        end
    endgenerate

    always @(posedge clk_f)
        if (rst_dp) begin
            syn_load <= 1'b0;
            syn_done <= 1'b0;
            syn_zero <= 1'b0;
            syn_few  <= 1'b0;
        end else begin
            syn_load <= sum_last && load_enable;
            syn_done <= sum_last;
            syn_zero <= sum == 140'd0;
            syn_few  <= nonzero_count < 4'd8;
        end

endmodule

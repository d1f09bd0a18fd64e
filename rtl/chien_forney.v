module chien_forney (
    input  wire        clk_f,
    input  wire        rst_dp,
    input  wire        fec_enable,
    input  wire        rd_valid,
    input  wire        rd_first,
    input  wire        rd_deliver,
    input  wire [19:0] rd_pair,
    input  wire [79:0] res_lambda,
    input  wire [69:0] res_omega,
    input  wire [3:0]  res_length,
    input  wire [1:0]  phase,
    output reg         cor_valid,
    output reg         cor_first,
    output reg         cor_deliver,
    output reg  [19:0] cor_pair,
    output reg         cw_done,
    output reg         cw_correctable,
    output reg  [2:0]  cw_roots,
    output reg         corr_evt,
    output reg  [2:0]  corr_symbols,
    output reg         uncorr_evt
);

    localparam LAST_PAIR = 9'd263;

    wire first = rd_valid & rd_first;

    // pair position within the codeword
    reg       active;
    reg [8:0] pair_index;
    wire      last = rd_valid & active & ~rd_first & (pair_index == LAST_PAIR);

    always @(posedge clk_f) begin
        if (rst_dp) begin
            active     <= 1'b0;
            pair_index <= 9'd0;
        end else if (first) begin
            active     <= 1'b1;
            pair_index <= 9'd1;
        end else if (rd_valid & active) begin
            active     <= ~last;
            pair_index <= pair_index + 9'd1;
        end
    end

    // codeword attributes, taken with pair 0
    // a zero Lambda_0, the solver's mark of a length above 7 or a result in
    // reset, gives no roots; a length above 7 or other than the degree of
    // Lambda makes the codeword uncorrectable whatever its roots
    wire [7:0] coefficient_set;
    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_coefficient
            assign coefficient_set[i] = |res_lambda[10*i +: 10];
        end
    endgenerate

    reg [2:0] lambda_degree;
    integer n;
    always @(*) begin
        lambda_degree = 3'd0;
        for (n = 1; n < 8; n = n + 1)
            if (coefficient_set[n])
                lambda_degree = n[2:0];
    end

    reg [2:0] cw_degree;
    reg       cw_over;
    reg       cw_rootless;
    reg       cw_fix;

    always @(posedge clk_f) begin
        if (rst_dp) begin
            cw_degree   <= 3'd0;
            cw_over     <= 1'b0;
            cw_rootless <= 1'b1;
            cw_fix      <= 1'b0;
        end else if (first) begin
            cw_degree   <= lambda_degree;
            cw_over     <= res_length[3] | (res_length[2:0] != lambda_degree);
            cw_rootless <= ~coefficient_set[0];
            cw_fix      <= fec_enable;
        end
    end

    // Chien terms, Lambda_i X^-i and Omega_i X^-(14+i)
    // pair 0 is evaluated straight from the result, so the term registers
    // always hold the terms of the following pair
    wire [149:0] coefficients = {res_omega, res_lambda};
    wire [149:0] term_a;
    wire [149:0] term_b;

    genvar t;
    generate
        for (t = 0; t < 15; t = t + 1) begin : g_term
            localparam integer Q = (t < 8) ? -t : -(14 + t - 8);
            wire [9:0] coefficient = coefficients[10*t +: 10];
            wire [9:0] start_a, start_b, restart_a, restart_b, step_a, step_b;
            reg  [9:0] held_a, held_b;

            gf_linear #(.SCALE_POWER(527*Q)) u_start_a   (.a(coefficient), .product(start_a));
            gf_linear #(.SCALE_POWER(526*Q)) u_start_b   (.a(coefficient), .product(start_b));
            gf_linear #(.SCALE_POWER(525*Q)) u_restart_a (.a(coefficient), .product(restart_a));
            gf_linear #(.SCALE_POWER(524*Q)) u_restart_b (.a(coefficient), .product(restart_b));
            gf_linear #(.SCALE_POWER(-2*Q))  u_step_a    (.a(held_a), .product(step_a));
            gf_linear #(.SCALE_POWER(-2*Q))  u_step_b    (.a(held_b), .product(step_b));

            always @(posedge clk_f) begin
                if (first) begin
                    held_a <= restart_a;
                    held_b <= restart_b;
                end else if (rd_valid) begin
                    held_a <= step_a;
                    held_b <= step_b;
                end
            end

            assign term_a[10*t +: 10] = first ? start_a : held_a;
            assign term_b[10*t +: 10] = first ? start_b : held_b;
        end
    endgenerate

    // Chien sums
    wire [19:0] even_sum = {term_b[9:0]   ^ term_b[29:20] ^ term_b[49:40] ^ term_b[69:60],
                            term_a[9:0]   ^ term_a[29:20] ^ term_a[49:40] ^ term_a[69:60]};
    wire [19:0] odd_sum  = {term_b[19:10] ^ term_b[39:30] ^ term_b[59:50] ^ term_b[79:70],
                            term_a[19:10] ^ term_a[39:30] ^ term_a[59:50] ^ term_a[79:70]};
    wire [19:0] omega_sum = {term_b[89:80] ^ term_b[99:90] ^ term_b[109:100] ^ term_b[119:110] ^
                             term_b[129:120] ^ term_b[139:130] ^ term_b[149:140],
                             term_a[89:80] ^ term_a[99:90] ^ term_a[109:100] ^ term_a[119:110] ^
                             term_a[129:120] ^ term_a[139:130] ^ term_a[149:140]};

    // sum registers
    reg        s1_valid, s1_first, s1_deliver, s1_last;
    reg [19:0] s1_pair, s1_even, s1_odd, s1_omega;

    always @(posedge clk_f) begin
        if (rst_dp) begin
            s1_valid <= 1'b0;
            s1_last  <= 1'b0;
        end else begin
            s1_valid <= rd_valid;
            s1_last  <= last;
        end
        s1_first   <= first;
        s1_deliver <= rd_deliver;
        s1_pair    <= rd_pair;
        s1_even    <= even_sum;
        s1_odd     <= odd_sum;
        s1_omega   <= omega_sum;
    end

    // root search and count
    wire [1:0] root;
    assign root[0] = s1_valid & ~cw_rootless & (s1_even[9:0]   == s1_odd[9:0]);
    assign root[1] = s1_valid & ~cw_rootless & (s1_even[19:10] == s1_odd[19:10]);

    reg  [3:0] root_count;
    wire [3:0] root_total = (s1_first ? 4'd0 : root_count) + {3'd0, root[0]} + {3'd0, root[1]};
    reg        count_last;
    reg        count_over;
    reg  [2:0] count_degree;

    always @(posedge clk_f) begin
        if (rst_dp) begin
            root_count <= 4'd0;
            count_last <= 1'b0;
        end else begin
            if (s1_valid)
                root_count <= root_total;
            count_last <= s1_valid & s1_last;
        end
        count_over   <= cw_over;
        count_degree <= cw_degree;
    end

    always @(posedge clk_f) begin
        if (rst_dp) begin
            cw_done        <= 1'b0;
            cw_correctable <= 1'b0;
            cw_roots       <= 3'd0;
        end else begin
            cw_done <= count_last;
            if (count_last) begin
                cw_correctable <= ~count_over & (root_count == {1'b0, count_degree});
                cw_roots       <= root_count[2:0];
            end
        end
    end

    // Forney, e = Omega a^-1 = (Omega a^2) (a^255)^4 with a = Lambda_odd
    reg        s2_valid, s2_first, s2_deliver;
    reg [1:0]  s2_fix;
    reg [19:0] s2_pair, s2_cube, s2_numerator;
    reg        s3_valid, s3_first, s3_deliver;
    reg [1:0]  s3_fix;
    reg [19:0] s3_pair, s3_power, s3_numerator;
    reg        s4_valid, s4_first, s4_deliver;
    reg [1:0]  s4_fix;
    reg [19:0] s4_pair, s4_power, s4_numerator;

    wire [19:0] odd_square, cube, numerator;
    wire [19:0] cube_fourth, power_15;
    wire [19:0] power_15_sixteenth, power_255;
    wire [19:0] power_255_fourth, error_value;

    genvar s;
    generate
        for (s = 0; s < 2; s = s + 1) begin : g_symbol
            gf_linear #(.SQUARINGS(1)) u_odd_square (.a(s1_odd[10*s +: 10]), .product(odd_square[10*s +: 10]));
            gf_multiply u_cube (
                .a       (odd_square[10*s +: 10]),
                .b       (s1_odd[10*s +: 10]),
                .product (cube[10*s +: 10])
            );
            gf_multiply u_numerator (
                .a       (odd_square[10*s +: 10]),
                .b       (s1_omega[10*s +: 10]),
                .product (numerator[10*s +: 10])
            );

            gf_linear #(.SQUARINGS(2)) u_cube_fourth (.a(s2_cube[10*s +: 10]), .product(cube_fourth[10*s +: 10]));
            gf_multiply u_power_15 (
                .a       (cube_fourth[10*s +: 10]),
                .b       (s2_cube[10*s +: 10]),
                .product (power_15[10*s +: 10])
            );

            gf_linear #(.SQUARINGS(4)) u_power_15_sixteenth (.a(s3_power[10*s +: 10]), .product(power_15_sixteenth[10*s +: 10]));
            gf_multiply u_power_255 (
                .a       (power_15_sixteenth[10*s +: 10]),
                .b       (s3_power[10*s +: 10]),
                .product (power_255[10*s +: 10])
            );

            gf_linear #(.SQUARINGS(2)) u_power_255_fourth (.a(s4_power[10*s +: 10]), .product(power_255_fourth[10*s +: 10]));
            gf_multiply u_error_value (
                .a       (power_255_fourth[10*s +: 10]),
                .b       (s4_numerator[10*s +: 10]),
                .product (error_value[10*s +: 10])
            );
        end
    endgenerate

    always @(posedge clk_f) begin
        if (rst_dp) begin
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            s4_valid <= s3_valid;
        end
        s2_first     <= s1_first;
        s2_deliver   <= s1_deliver;
        s2_fix       <= root & {2{cw_fix}};
        s2_pair      <= s1_pair;
        s2_cube      <= cube;
        s2_numerator <= numerator;

        s3_first     <= s2_first;
        s3_deliver   <= s2_deliver;
        s3_fix       <= s2_fix;
        s3_pair      <= s2_pair;
        s3_power     <= power_15;
        s3_numerator <= s2_numerator;

        s4_first     <= s3_first;
        s4_deliver   <= s3_deliver;
        s4_fix       <= s3_fix;
        s4_pair      <= s3_pair;
        s4_power     <= power_255;
        s4_numerator <= s3_numerator;
    end

    // correction
    wire [19:0] correction = {s4_fix[1] ? error_value[19:10] : 10'd0,
                              s4_fix[0] ? error_value[9:0]   : 10'd0};

    always @(posedge clk_f) begin
        if (rst_dp) begin
            cor_valid   <= 1'b0;
            cor_first   <= 1'b0;
            cor_deliver <= 1'b0;
            cor_pair    <= 20'd0;
        end else begin
            cor_valid   <= s4_valid;
            cor_first   <= s4_valid & s4_first;
            cor_deliver <= s4_valid & s4_deliver;
            cor_pair    <= s4_pair ^ correction;
        end
    end

    // verdict events for the clk_h side, changed only at clk_h edges
    reg       held_corr;
    reg       held_uncorr;
    reg [2:0] held_symbols;
    wire      done_corr   = cw_done & cw_correctable & (cw_roots != 3'd0);
    wire      done_uncorr = cw_done & ~cw_correctable;

    always @(posedge clk_f) begin
        if (rst_dp) begin
            held_corr    <= 1'b0;
            held_uncorr  <= 1'b0;
            held_symbols <= 3'd0;
            corr_evt     <= 1'b0;
            corr_symbols <= 3'd0;
            uncorr_evt   <= 1'b0;
        end else if (phase[0]) begin
            corr_evt     <= held_corr | done_corr;
            uncorr_evt   <= held_uncorr | done_uncorr;
            corr_symbols <= held_corr ? held_symbols : cw_roots;
            held_corr    <= 1'b0;
            held_uncorr  <= 1'b0;
        end else if (cw_done) begin
            held_corr    <= done_corr;
            held_uncorr  <= done_uncorr;
            held_symbols <= cw_roots;
        end
    end

endmodule

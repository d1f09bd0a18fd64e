module rs_encoder (
    input  wire        clk_f,
    input  wire        rst_dp,

    // message pairs from tx_symbol_gearbox
    input  wire [19:0] sym_pair,
    input  wire        sym_first,
    input  wire        sym_message,
    input  wire        sym_live,

    // codeword pairs, bits 9:0 the earlier symbol, to tx_pma_gearbox (zero before codeword 0)
    output reg  [19:0] rs_pair
);

    localparam [9:0] FIELD_POLY_LOW = 10'h009;

    // remainder r_0..r_13, r_i at bits 10i+9:10i
    reg  [139:0] remainder;
    wire [139:0] base;
    wire [39:0]  feed;
    wire [139:0] stepped;

    function [9:0] gf_times_x;
        input [9:0] a;
        begin
            gf_times_x = {a[8:0], 1'b0} ^ (a[9] ? FIELD_POLY_LOW : 10'h000);
        end
    endfunction

    function [9:0] gf_mul;
        input [9:0] a;
        input [9:0] b;
        integer n;
        reg [9:0] power;
        begin
            gf_mul = 10'd0;
            power = a;
            for (n = 0; n < 10; n = n + 1) begin
                if (b[n]) begin
                    gf_mul = gf_mul ^ power;
                end
                power = gf_times_x(power);
            end
        end
    endfunction

    // g_0..g_13 of g(x) = prod (x + alpha^j), j = 0..13; g_14 = 1 is implied
    function [139:0] generator;
        input unused;
        reg [149:0] poly;
        reg [149:0] product;
        reg [9:0]   root;
        integer j;
        integer i;
        begin
            poly = 150'd1;
            root = 10'd1;
            for (j = 0; j < 14; j = j + 1) begin
                product = {poly[139:0], 10'd0};
                for (i = 0; i < 15; i = i + 1) begin
                    product[10 * i +: 10] = product[10 * i +: 10] ^ gf_mul(poly[10 * i +: 10], root);
                end
                poly = product;
                root = gf_times_x(root);
            end
            generator = poly[139:0];
        end
    endfunction

    // Two division steps fold into r_i(next) = r_(i-2) ^ L_i(m_b, m_a, r_13, r_12).
    // Bits 40j+39:40j give the inputs of L that reach remainder bit j, so every
    // remainder bit is one flat XOR of at most 41 terms.
    function [5599:0] lookahead;
        input unused;
        reg [139:0] g;
        reg [39:0]  unit;
        reg [139:0] r;
        reg [9:0]   feedback;
        integer k;
        integer step;
        integer i;
        integer j;
        begin
            g = generator(1'b0);
            lookahead = 5600'd0;
            for (k = 0; k < 40; k = k + 1) begin
                unit = 40'd1 << k;
                r = 140'd0;
                r[120 +: 20] = unit[19:0];
                for (step = 0; step < 2; step = step + 1) begin
                    feedback = r[130 +: 10] ^ (step == 0 ? unit[29:20] : unit[39:30]);
                    for (i = 13; i > 0; i = i - 1) begin
                        r[10 * i +: 10] = r[10 * (i - 1) +: 10] ^ gf_mul(g[10 * i +: 10], feedback);
                    end
                    r[9:0] = gf_mul(g[9:0], feedback);
                end
                for (j = 0; j < 140; j = j + 1) begin
                    lookahead[40 * j + k] = r[j];
                end
            end
        end
    endfunction

    localparam [5599:0] LOOKAHEAD = lookahead(1'b0);

    // a codeword starts from a zero remainder
    assign base = sym_first ? 140'd0 : remainder;
    assign feed = {sym_pair, base[139:120]};

    genvar b;
    generate
        for (b = 0; b < 140; b = b + 1) begin : g_step
            if (b < 20) begin : g_low
                assign stepped[b] = ^(LOOKAHEAD[40 * b +: 40] & feed);
            end else begin : g_high
                assign stepped[b] = base[b - 20] ^ (^(LOOKAHEAD[40 * b +: 40] & feed));
            end
        end
    endgenerate

    // message through, then parity c_514.. from r_13 down
    always @(posedge clk_f) begin
        if (rst_dp) begin
            remainder <= 140'd0;
            rs_pair <= 20'd0;
        end else begin
            if (sym_message) begin
                remainder <= stepped;
            end else begin
                remainder <= {remainder[119:0], 20'd0};
            end
            if (!sym_live) begin
                rs_pair <= 20'd0;
            end else if (sym_message) begin
                rs_pair <= sym_pair;
            end else begin
                rs_pair <= {remainder[129:120], remainder[139:130]};
            end
        end
    end

endmodule

module bm_solver #(
    parameter LINKS = 3
) (
    input  wire                  clk_f,
    input  wire                  rst_f,
    input  wire [LINKS-1:0]      rst_link,
    input  wire [LINKS-1:0]      syn_load,
    input  wire [140*LINKS-1:0]  syn_value,
    output reg  [80*LINKS-1:0]   res_lambda,
    output reg  [70*LINKS-1:0]   res_omega,
    output reg  [4*LINKS-1:0]    res_length,
    input  wire                  test_en
);

    localparam T = 7;
    localparam PES = 3*T + 1;

    // slot rotation
    reg [3:0]       slot_cycle;
    reg             slot_last;
    reg [LINKS-1:0] slot_owner;

    wire [LINKS-1:0] next_owner = {slot_owner[LINKS-2:0], slot_owner[LINKS-1]};
    wire [LINKS-1:0] slot_start = slot_last ? next_owner : {LINKS{1'b0}};

    always @(posedge clk_f) begin
        if (rst_f) begin
            slot_cycle <= 4'd0;
            slot_last  <= 1'b0;
            slot_owner <= {{(LINKS-1){1'b0}}, 1'b1};
        end else begin
            slot_cycle <= slot_last ? 4'd0 : slot_cycle + 4'd1;
            slot_last  <= (slot_cycle == 4'd12);
            if (slot_last)
                slot_owner <= next_owner;
        end
    end

    wire [LINKS-1:0] link_reset = rst_link | {LINKS{rst_f}};

    // at three links and more the syndrome routes from the outer links are too long for the slot start, so the
    // syndromes take a transport stage here, and the results another one at the end; codeword_buffer reads
    // back two cycles later to match
    wire [LINKS-1:0]     load_in;
    wire [140*LINKS-1:0] value_in;

    genvar link;
    generate
        if (LINKS > 2) begin : g_syndrome_transport
            reg [LINKS-1:0]     load_far;
            reg [140*LINKS-1:0] value_far;

            always @(posedge clk_f)
                value_far <= syn_value;

            always @(posedge clk_f)
                load_far <= syn_load & ~link_reset;

            assign load_in  = load_far;
            assign value_in = value_far;
        end else begin : g_syndrome_direct
            assign load_in  = syn_load;
            assign value_in = syn_value;
        end
    endgenerate

    // holding registers
    reg [140*LINKS-1:0] holding;
    reg [LINKS-1:0]     pending;
    wire [LINKS-1:0]    take = slot_start & ~link_reset & (pending | load_in);

    // a load in the last cycle before its slot bypasses the holding
    // register, because waiting a whole rotation would miss the result
    // deadline by one cycle
    reg [139:0] start_syndromes;
    integer source;
    always @(*) begin
        start_syndromes = 140'd0;
        for (source = 0; source < LINKS; source = source + 1)
            if (slot_start[source])
                start_syndromes = start_syndromes |
                    (load_in[source] ? value_in[140*source +: 140] : holding[140*source +: 140]);
    end

    genvar slice;
    generate
        if (LINKS > 2) begin : g_held_holding
            for (link = 0; link < LINKS; link = link + 1) begin : g_holding
                for (slice = 0; slice < 5; slice = slice + 1) begin : g_slice
                    localparam integer LOW = 140*link + 32*slice;
                    localparam integer WIDTH = (slice < 4) ? 32 : 12;
                    wire held_clk;

                    clock_gate u_held_gate (
                        .clk     (clk_f),
                        .en      (load_in[link] | link_reset[link]),
                        .test_en (test_en),
                        .gclk    (held_clk)
                    );

                    always @(posedge held_clk) begin
                        if (link_reset[link])
                            holding[LOW +: WIDTH] <= {WIDTH{1'b0}};
                        else
                            holding[LOW +: WIDTH] <= value_in[LOW +: WIDTH];
                    end
                end

                always @(posedge clk_f) begin
                    if (link_reset[link])
                        pending[link] <= 1'b0;
                    else if (slot_start[link])
                        pending[link] <= 1'b0;
                    else if (load_in[link])
                        pending[link] <= 1'b1;
                end
            end
        end else begin : g_holding_enable
            for (link = 0; link < LINKS; link = link + 1) begin : g_holding
                always @(posedge clk_f) begin
                    if (link_reset[link]) begin
                        holding[140*link +: 140] <= 140'd0;
                        pending[link] <= 1'b0;
                    end else begin
                        if (load_in[link])
                            holding[140*link +: 140] <= value_in[140*link +: 140];
                        if (slot_start[link])
                            pending[link] <= 1'b0;
                        else if (load_in[link])
                            pending[link] <= 1'b1;
                    end
                end
            end
        end
    endgenerate

    // array control
    wire load = |take;
    reg  running;

    always @(posedge clk_f) begin
        if (rst_f)
            running <= 1'b0;
        else if (slot_last)
            running <= load;
        else if (|(slot_owner & rst_link))
            running <= 1'b0;
    end

    wire array_enable = load | (running & ~slot_last);
    wire array_clk;

    clock_gate u_array_gate (
        .clk     (clk_f),
        .en      (array_enable),
        .test_en (test_en),
        .gclk    (array_clk)
    );

    // processing elements
    // no reset on the array, its registers are read only through the result
    // write, which needs running, and only a load sets running
    reg [10*PES-1:0] delta;
    reg [10*PES-1:0] theta;
    reg [9:0]        gamma;
    reg [4:0]        step_k;

    // iteration operands, the initial state at a slot start
    // slot_last selects instead of load to keep syn_load and the resets off
    // this fanout, and a slot start without a load leaves the array clock off
    wire [10*PES-1:0] initial_state = {10'd1, 70'd0, start_syndromes};
    wire [10*PES-1:0] delta_now = slot_last ? initial_state : delta;
    wire [10*PES-1:0] theta_now = slot_last ? initial_state : theta;
    wire [9:0]        gamma_now = slot_last ? 10'd1 : gamma;
    wire [4:0]        k_now     = slot_last ? 5'd0 : step_k;
    wire [9:0]        delta_zero = delta_now[9:0];

    wire update = (delta_zero != 10'd0) & ~k_now[4];

    wire [10*PES-1:0] gamma_products;
    wire [10*PES-1:0] theta_products;
    wire [10*PES-1:0] delta_shifted = {10'd0, delta_now[10*PES-1:10]};

    genvar i;
    generate
        for (i = 0; i < PES; i = i + 1) begin : g_pe
            if (i < PES - 1) begin : g_gamma_term
                gf_multiply u_gamma_term (
                    .a       (gamma_now),
                    .b       (delta_shifted[10*i +: 10]),
                    .product (gamma_products[10*i +: 10])
                );
            end else begin : g_no_gamma_term
                assign gamma_products[10*i +: 10] = 10'd0;
            end

            gf_multiply u_theta_term (
                .a       (delta_zero),
                .b       (theta_now[10*i +: 10]),
                .product (theta_products[10*i +: 10])
            );
        end
    endgenerate

    always @(posedge array_clk) begin
        delta  <= gamma_products ^ theta_products;
        theta  <= update ? delta_shifted : theta_now;
        gamma  <= update ? delta_zero : gamma_now;
        step_k <= update ? ~k_now : k_now + 5'd1;
    end

    // result write at the slot end
    // The step counter ends at 14 - 2L for register length L, so its sign and
    // its bits 3:1 give L from 0 to 14. Lambda_0 of a solver result is never
    // zero, so a zero Lambda_0 marks a length above 7, for which the Chien
    // search finds no roots. Lambda and Omega share one nonzero scale, and the
    // error value at locator X is Omega(X^-1) X^-14 / Lambda_odd(X^-1).
    wire       degree_over = |delta[10*PES-1:10*(2*T+1)];
    wire       length_over = step_k[4] | degree_over;
    wire [3:0] length_out  = {step_k[4], ~step_k[3:1]};
    wire [79:0] lambda_out = {delta[10*(2*T+1)-1:10*(T+1)], length_over ? 10'd0 : delta[10*T +: 10]};
    wire [69:0] omega_out  = delta[10*T-1:0];

    wire [LINKS-1:0] result_write = {LINKS{slot_last & running}} & slot_owner;

    generate
        if (LINKS > 2) begin : g_result_transport
            reg [80*LINKS-1:0] lambda_slot;
            reg [70*LINKS-1:0] omega_slot;
            reg [4*LINKS-1:0]  length_slot;

            for (link = 0; link < LINKS; link = link + 1) begin : g_result
                // result slices, the length above Omega above Lambda
                wire [153:0] result_out = {length_out, omega_out, lambda_out};

                for (slice = 0; slice < 5; slice = slice + 1) begin : g_slice
                    localparam integer LOW = 32*slice;
                    localparam integer WIDTH = (slice < 4) ? 32 : 26;
                    wire held_clk;

                    clock_gate u_held_gate (
                        .clk     (clk_f),
                        .en      (result_write[link] | link_reset[link]),
                        .test_en (test_en),
                        .gclk    (held_clk)
                    );

                    // slice 2 holds the top of Lambda and the bottom of Omega
                    integer bit_index;

                    always @(posedge held_clk)
                        for (bit_index = LOW; bit_index < LOW + WIDTH; bit_index = bit_index + 1)
                            if (bit_index < 80)
                                lambda_slot[80*link + bit_index] <= link_reset[link] ? 1'b0 : result_out[bit_index];
                            else if (bit_index < 150)
                                omega_slot[70*link + bit_index - 80] <= link_reset[link] ? 1'b0 : result_out[bit_index];
                            else
                                length_slot[4*link + bit_index - 150] <= link_reset[link] ? 1'b0 : result_out[bit_index];
                end

                always @(posedge clk_f) begin
                    if (link_reset[link]) begin
                        res_lambda[80*link +: 80] <= 80'd0;
                        res_omega[70*link +: 70]  <= 70'd0;
                        res_length[4*link +: 4]   <= 4'd0;
                    end else begin
                        res_lambda[80*link +: 80] <= lambda_slot[80*link +: 80];
                        res_omega[70*link +: 70]  <= omega_slot[70*link +: 70];
                        res_length[4*link +: 4]   <= length_slot[4*link +: 4];
                    end
                end
            end
        end else begin : g_result_direct
            for (link = 0; link < LINKS; link = link + 1) begin : g_result
                always @(posedge clk_f) begin
                    if (link_reset[link]) begin
                        res_lambda[80*link +: 80] <= 80'd0;
                        res_omega[70*link +: 70]  <= 70'd0;
                        res_length[4*link +: 4]   <= 4'd0;
                    end else if (result_write[link]) begin
                        res_lambda[80*link +: 80] <= lambda_out;
                        res_omega[70*link +: 70]  <= omega_out;
                        res_length[4*link +: 4]   <= length_out;
                    end
                end
            end
        end
    endgenerate

endmodule

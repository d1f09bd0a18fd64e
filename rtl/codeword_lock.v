module codeword_lock #(
    parameter LINKS = 2
) (
    // clock, reset, divider phase
    input            clk_f,
    input            rst_dp,
    input      [1:0] phase,
    input            test_en,

    // codeword marks from rx_pma_gearbox
    input            anchor,
    input            pair_first,
    input            pair_last,

    // alignment to rx_pma_gearbox: anchor word number 0..65, slip 1..80
    output reg [6:0] align_word,
    output reg [6:0] align_slip,

    // syndrome verdicts, and which codewords go to the solver
    input            syn_done,
    input            syn_zero,
    input            syn_few,
    output           syn_enable,

    // read-back start to codeword_buffer
    output reg       read_start,
    output reg       read_deliver,

    // codeword verdicts from chien_forney
    input            cw_done,
    input            cw_correctable,

    // to link_registers, changed on clk_h edges only
    output reg       locked,
    output reg       lock_lost_evt
);

    localparam HUNT   = 1'b0;
    localparam LOCKED = 1'b1;

    // first candidate after release: last bit at bit 79 of word 65 of the reset frame
    localparam [6:0] INIT_WORD = 7'd65;
    localparam [6:0] INIT_SLIP = 7'd80;

    reg        state;
    reg  [6:0] base_word;
    reg  [6:0] base_slip;
    reg  [5:0] step_word;
    reg  [6:0] step_bit;
    reg        step_down;
    reg        guard;
    reg        armed;
    reg        judging;
    reg        anchor_locked;
    reg  [1:0] bad_count;
    reg  [3:0] few_queue;
    reg  [1:0] queue_write;
    reg  [1:0] queue_read;
    reg        lost_pending;

    // hunt order A0, A0+1, A0-1, A0+2, ...; the step restarts from A0 past 2640 bits
    wire       step_wrap     = step_down && step_word == 6'd33 && step_bit == 7'd0;
    wire       step_carry    = step_bit == 7'd79;
    wire [6:0] up_bit        = step_carry ? 7'd0 : step_bit + 7'd1;
    wire [5:0] up_word       = step_carry ? step_word + 6'd1 : step_word;

    wire [7:0] plus_slip     = {1'b0, base_slip} + {1'b0, up_bit};
    wire       plus_carry    = plus_slip > 8'd80;
    wire [7:0] plus_word     = {1'b0, base_word} + {2'b0, up_word} + {7'd0, plus_carry};
    wire [6:0] plus_slip_mod = plus_carry ? plus_slip[6:0] - 7'd80 : plus_slip[6:0];
    wire [6:0] plus_word_mod = plus_word >= 8'd66 ? plus_word[6:0] - 7'd66 : plus_word[6:0];

    wire [7:0] minus_slip    = {1'b0, base_slip} - {1'b0, step_bit};
    wire       minus_borrow  = minus_slip[7] || minus_slip == 8'd0;
    wire [7:0] minus_word    = {1'b0, base_word} - {2'b0, step_word} - {7'd0, minus_borrow};
    wire [6:0] minus_slip_mod = minus_borrow ? minus_slip[6:0] + 7'd80 : minus_slip[6:0];
    wire [6:0] minus_word_mod = minus_word[7] ? minus_word[6:0] + 7'd66 : minus_word[6:0];

    // verdicts
    wire       pass     = syn_zero && !syn_few;
    wire       judged   = syn_done && judging;
    wire       gain     = judged && pass;
    wire       retry    = judged && !pass;
    wire       keep     = syn_done && anchor_locked;
    wire       check    = cw_done && state == LOCKED && queue_read != queue_write;
    wire       bad      = !cw_correctable || few_queue[queue_read];
    wire       lose     = check && bad && bad_count == 2'd3;

    assign syn_enable = judging || anchor_locked;

    // hunt and lock
    // at three links and more the candidate, base and step registers leave this block for their own gates below
    generate
        if (LINKS > 2) begin : g_hunt_held
            always @(posedge clk_f)
                if (rst_dp) begin
                    state         <= HUNT;
                    step_down     <= 1'b1;
                    guard         <= 1'b0;
                    armed         <= 1'b0;
                    judging       <= 1'b0;
                    anchor_locked <= 1'b0;
                    bad_count     <= 2'd0;
                    queue_write   <= 2'd0;
                    queue_read    <= 2'd0;
                end else begin
                    guard <= 1'b0;

                    // a first pair in the cycle after a change still comes from the old alignment
                    if (state == HUNT && pair_first && !guard)
                        armed <= 1'b1;
                    if (state == HUNT && pair_last && armed) begin
                        judging <= 1'b1;
                        armed   <= 1'b0;
                    end

                    if (anchor)
                        anchor_locked <= state == LOCKED;

                    if (keep || gain) begin
                        few_queue[queue_write] <= syn_few;
                        queue_write            <= queue_write + 2'd1;
                    end
                    if (check) begin
                        queue_read <= queue_read + 2'd1;
                        bad_count  <= bad ? bad_count + 2'd1 : 2'd0;
                    end

                    if (gain) begin
                        state     <= LOCKED;
                        judging   <= 1'b0;
                        armed     <= 1'b0;
                        bad_count <= 2'd0;
                    end

                    if (retry) begin
                        judging <= 1'b0;
                        armed   <= 1'b0;
                        guard   <= 1'b1;
                        if (!step_wrap)
                            step_down <= !step_down;
                    end

                    // four bad codewords in a row: hunt again from the locked alignment
                    if (lose) begin
                        state         <= HUNT;
                        step_down     <= 1'b1;
                        guard         <= 1'b1;
                        armed         <= 1'b0;
                        anchor_locked <= 1'b0;
                        bad_count     <= 2'd0;
                        queue_write   <= 2'd0;
                        queue_read    <= 2'd0;
                    end
                end
        end else begin : g_hunt
            always @(posedge clk_f)
                if (rst_dp) begin
                    state         <= HUNT;
                    base_word     <= INIT_WORD;
                    base_slip     <= INIT_SLIP;
                    align_word    <= INIT_WORD;
                    align_slip    <= INIT_SLIP;
                    step_word     <= 6'd0;
                    step_bit      <= 7'd0;
                    step_down     <= 1'b1;
                    guard         <= 1'b0;
                    armed         <= 1'b0;
                    judging       <= 1'b0;
                    anchor_locked <= 1'b0;
                    bad_count     <= 2'd0;
                    queue_write   <= 2'd0;
                    queue_read    <= 2'd0;
                end else begin
                    guard <= 1'b0;

                    // a first pair in the cycle after a change still comes from the old alignment
                    if (state == HUNT && pair_first && !guard)
                        armed <= 1'b1;
                    if (state == HUNT && pair_last && armed) begin
                        judging <= 1'b1;
                        armed   <= 1'b0;
                    end

                    if (anchor)
                        anchor_locked <= state == LOCKED;

                    if (keep || gain) begin
                        few_queue[queue_write] <= syn_few;
                        queue_write            <= queue_write + 2'd1;
                    end
                    if (check) begin
                        queue_read <= queue_read + 2'd1;
                        bad_count  <= bad ? bad_count + 2'd1 : 2'd0;
                    end

                    if (gain) begin
                        state     <= LOCKED;
                        judging   <= 1'b0;
                        armed     <= 1'b0;
                        bad_count <= 2'd0;
                    end

                    if (retry) begin
                        judging <= 1'b0;
                        armed   <= 1'b0;
                        guard   <= 1'b1;
                        if (step_wrap) begin
                            step_word  <= 6'd0;
                            step_bit   <= 7'd0;
                            align_word <= base_word;
                            align_slip <= base_slip;
                        end else if (step_down) begin
                            step_word  <= up_word;
                            step_bit   <= up_bit;
                            step_down  <= 1'b0;
                            align_word <= plus_word_mod;
                            align_slip <= plus_slip_mod;
                        end else begin
                            step_down  <= 1'b1;
                            align_word <= minus_word_mod;
                            align_slip <= minus_slip_mod;
                        end
                    end

                    // four bad codewords in a row: hunt again from the locked alignment
                    if (lose) begin
                        state         <= HUNT;
                        base_word     <= align_word;
                        base_slip     <= align_slip;
                        step_word     <= 6'd0;
                        step_bit      <= 7'd0;
                        step_down     <= 1'b1;
                        guard         <= 1'b1;
                        armed         <= 1'b0;
                        anchor_locked <= 1'b0;
                        bad_count     <= 2'd0;
                        queue_write   <= 2'd0;
                        queue_read    <= 2'd0;
                    end
                end
        end
    endgenerate

    // candidate alignment, hunt base and step
    wire       align_load      = retry;
    wire [6:0] align_word_next = step_wrap ? base_word : step_down ? plus_word_mod : minus_word_mod;
    wire [6:0] align_slip_next = step_wrap ? base_slip : step_down ? plus_slip_mod : minus_slip_mod;
    wire       base_load       = lose;
    wire       step_load       = lose || (retry && (step_wrap || step_down));
    wire       step_clear      = lose || step_wrap;

    // each of them takes a clock only when it loads or resets
    generate
        if (LINKS > 2) begin : g_held_align
            wire held_clk;

            clock_gate u_held_gate (
                .clk(clk_f),
                .en(align_load || rst_dp),
                .test_en(test_en),
                .gclk(held_clk)
            );

            always @(posedge held_clk)
                if (rst_dp) begin
                    align_word <= INIT_WORD;
                    align_slip <= INIT_SLIP;
                end else begin
                    align_word <= align_word_next;
                    align_slip <= align_slip_next;
                end
        end

        if (LINKS > 2) begin : g_held_base
            wire held_clk;

            clock_gate u_held_gate (
                .clk(clk_f),
                .en(base_load || rst_dp),
                .test_en(test_en),
                .gclk(held_clk)
            );

            always @(posedge held_clk)
                if (rst_dp) begin
                    base_word <= INIT_WORD;
                    base_slip <= INIT_SLIP;
                end else begin
                    base_word <= align_word;
                    base_slip <= align_slip;
                end
        end

        if (LINKS > 2) begin : g_held_step
            wire held_clk;

            clock_gate u_held_gate (
                .clk(clk_f),
                .en(step_load || rst_dp),
                .test_en(test_en),
                .gclk(held_clk)
            );

            always @(posedge held_clk)
                if (rst_dp || step_clear) begin
                    step_word <= 6'd0;
                    step_bit  <= 7'd0;
                end else begin
                    step_word <= up_word;
                    step_bit  <= up_bit;
                end
        end
    endgenerate

    // read-back of every codeword anchored while locked, and of the one that gains lock
    always @(posedge clk_f)
        if (rst_dp) begin
            read_start   <= 1'b0;
            read_deliver <= 1'b0;
        end else begin
            read_start   <= keep || gain;
            read_deliver <= keep;
        end

    // clk_h outputs
    always @(posedge clk_f)
        if (rst_dp) begin
            locked        <= 1'b0;
            lock_lost_evt <= 1'b0;
            lost_pending  <= 1'b0;
        end else if (phase[0]) begin
            locked        <= state == LOCKED && !lose;
            lock_lost_evt <= lost_pending || lose;
            lost_pending  <= 1'b0;
        end else if (lose) begin
            lost_pending <= 1'b1;
        end

endmodule

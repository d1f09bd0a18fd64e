`timescale 1ns/1ps

`ifndef DECODE_LINKS
`define DECODE_LINKS 2
`endif

module decode_tb;

    localparam int LINKS = `DECODE_LINKS;
    localparam real PERIOD_NS = 0.822;

    localparam int ROTATION = 14 * LINKS;
    localparam int RESULT_DEADLINE = 14 * LINKS + (LINKS > 2 ? 16 : 14);
    localparam int SOLVER_WAIT = 14 * LINKS + (LINKS > 2 ? 17 : 15);
    localparam int PAIRS = 264;
    localparam int COR_LAG = 5;
    localparam int DONE_LAG = 3;
    localparam int EVENT_LAG = 3;
    localparam int CASES = 88;
    localparam int SWEEP_CASES = 62;
    localparam int ADDED_CASES = CASES - SWEEP_CASES;
    localparam int MAX_CODEWORDS = 4 * ROTATION + 8 + 2 * ADDED_CASES;
    localparam int MAX_CYCLES = 65536;
    localparam int RESET_CYCLES = 8;

    // the clock stops after the summary, which ends the run without a simulator message
    reg clk_f = 1'b0;
    bit clock_on = 1'b1;
    initial
        while (clock_on)
            #(PERIOD_NS / 2.0) clk_f = ~clk_f;

    // solver and one Chien and Forney unit per link
    reg                  rst_f = 1'b1;
    reg  [LINKS-1:0]     rst_link = '0;
    reg  [LINKS-1:0]     syn_load = '0;
    reg  [140*LINKS-1:0] syn_value = '0;
    reg  [1:0]           phase = 2'd0;
    reg  [LINKS-1:0]     fec_enable = '1;
    reg  [LINKS-1:0]     rd_valid = '0;
    reg  [LINKS-1:0]     rd_first = '0;
    reg  [LINKS-1:0]     rd_deliver = '0;
    reg  [20*LINKS-1:0]  rd_pair = '0;
    wire [80*LINKS-1:0]  res_lambda;
    wire [70*LINKS-1:0]  res_omega;
    wire [4*LINKS-1:0]   res_length;
    wire [LINKS-1:0]     cor_valid, cor_first, cor_deliver;
    wire [20*LINKS-1:0]  cor_pair;
    wire [LINKS-1:0]     cw_done, cw_correctable;
    wire [3*LINKS-1:0]   cw_roots;
    wire [LINKS-1:0]     corr_evt, uncorr_evt;
    wire [3*LINKS-1:0]   corr_symbols;

    bm_solver #(
        .LINKS(LINKS)
    ) u_solver (
        .clk_f(clk_f),
        .rst_f(rst_f),
        .rst_link(rst_link),
        .syn_load(syn_load),
        .syn_value(syn_value),
        .res_lambda(res_lambda),
        .res_omega(res_omega),
`ifndef DECODE_NO_RES_LENGTH
        .res_length(res_length),
`endif
        .test_en(1'b0)
    );

    genvar g;
    generate
        for (g = 0; g < LINKS; g = g + 1) begin : g_link
            chien_forney u_chien_forney (
                .clk_f(clk_f),
                .rst_dp(rst_f | rst_link[g]),
                .fec_enable(fec_enable[g]),
                .rd_valid(rd_valid[g]),
                .rd_first(rd_first[g]),
                .rd_deliver(rd_deliver[g]),
                .rd_pair(rd_pair[20*g +: 20]),
                .res_lambda(res_lambda[80*g +: 80]),
                .res_omega(res_omega[70*g +: 70]),
`ifndef DECODE_NO_RES_LENGTH
                .res_length(res_length[4*g +: 4]),
`endif
                .phase(phase),
                .cor_valid(cor_valid[g]),
                .cor_first(cor_first[g]),
                .cor_deliver(cor_deliver[g]),
                .cor_pair(cor_pair[20*g +: 20]),
                .cw_done(cw_done[g]),
                .cw_correctable(cw_correctable[g]),
                .cw_roots(cw_roots[3*g +: 3]),
                .corr_evt(corr_evt[g]),
                .corr_symbols(corr_symbols[3*g +: 3]),
                .uncorr_evt(uncorr_evt[g])
            );
        end
    endgenerate

    // model vectors
    reg [139:0] case_syndromes [0:CASES-1];
    reg [149:0] case_result [0:CASES-1];
    reg [19:0]  case_verdict [0:CASES-1];
    reg [7:0]   case_fail [0:CASES-1];
    reg [19:0]  case_received [0:CASES*PAIRS-1];
    reg [19:0]  case_corrected [0:CASES*PAIRS-1];

    // schedule, one list of codewords per link
    int codewords [LINKS];
    int load_cycle [LINKS][MAX_CODEWORDS];
    int case_of [LINKS][MAX_CODEWORDS];
    bit fec_of [LINKS][MAX_CODEWORDS];
    bit deliver_of [LINKS][MAX_CODEWORDS];
    int reset_offset [LINKS][MAX_CODEWORDS];

    // per cycle: codeword number + 1 that loads, reads or holds its result, 0 for none
    int load_at [LINKS][MAX_CYCLES];
    int read_at [LINKS][MAX_CYCLES];
    int hold_at [LINKS][MAX_CYCLES];
    bit reset_at [LINKS][MAX_CYCLES];
    localparam int HOLD_ZERO = -1;

    int sweep_end;
    int last_cycle;

    function automatic int residue(input int value);
        return ((value % ROTATION) + ROTATION) % ROTATION;
    endfunction

    task automatic add_codeword(input int link, input int cycle, input int offset);
        int k;
        k = codewords[link];
        load_cycle[link][k] = cycle;
        case_of[link][k] = (7 * k + 23 * link) % SWEEP_CASES;
        fec_of[link][k] = (k % 5) != 3;
        deliver_of[link][k] = (k % 7) != 2;
        reset_offset[link][k] = offset;
        codewords[link] = k + 1;
    endtask

    // syn_load in every residue of the rotation twice: a codeword every 264 cycles as on a
    // locked link, then a longer gap that moves the next load one residue on
    task automatic plan_sweep(input int link, input int start);
        int cycle;
        cycle = start;
        for (int k = 0; k < 2 * ROTATION; k++) begin
            add_codeword(link, cycle, 0);
            if (k % 2 == 0)
                cycle = cycle + PAIRS;
            else
                cycle = cycle + PAIRS + residue(start + (k + 1) / 2 - (cycle + PAIRS));
        end
    endtask

    // a link reset after every other load, in each residue of the rotation, early to catch the
    // syndromes pending and 20 cycles later to catch the array in the link's slot
    task automatic plan_resets(input int link, input int start);
        int cycle;
        cycle = start;
        for (int k = 0; k < ROTATION; k++) begin
            add_codeword(link, cycle, (k % 2 == 0) ? 1 : 20);
            cycle = cycle + PAIRS + 6;
            add_codeword(link, cycle, 0);
            cycle = cycle + 330 + residue(start + k + 1 - (cycle + 330));
        end
    endtask

    // the cases after the first 62 in order, once with FEC enabled and once with it disabled, each
    // load one cycle later in the rotation than a locked link would give
    task automatic plan_added(input int link, input int start);
        int cycle, k;
        cycle = start;
        for (int pass = 0; pass < 2; pass++)
            for (int c = 0; c < ADDED_CASES; c++) begin
                k = codewords[link];
                add_codeword(link, cycle, 0);
                case_of[link][k] = SWEEP_CASES + c;
                fec_of[link][k] = (pass == 0);
                cycle = cycle + PAIRS + 1;
            end
    endtask

    task automatic fill_tables(input int link);
        int c, k, hold_from, hold_to;
        for (k = 0; k < codewords[link]; k++) begin
            c = load_cycle[link][k];
            load_at[link][c] = k + 1;
            if (reset_offset[link][k] != 0) begin
                for (int r = 0; r < RESET_CYCLES; r++)
                    reset_at[link][c + reset_offset[link][k] + r] = 1'b1;
                hold_from = c + reset_offset[link][k] + 1;
            end else begin
                for (int p = 0; p < PAIRS; p++)
                    read_at[link][c + SOLVER_WAIT + p] = k + 1;
                hold_from = c + RESULT_DEADLINE;
            end
            hold_to = (k + 1 < codewords[link]) ? load_cycle[link][k + 1] : last_cycle;
            for (int h = hold_from; h <= hold_to; h++)
                hold_at[link][h] = (reset_offset[link][k] != 0) ? HOLD_ZERO : k + 1;
        end
        for (int h = 8; h <= load_cycle[link][0]; h++)
            hold_at[link][h] = HOLD_ZERO;
    endtask

    initial begin
        int start;
        $readmemh("tests/cases/decode_syndromes.hex", case_syndromes);
        $readmemh("tests/cases/decode_results.hex", case_result);
        $readmemh("tests/cases/decode_verdicts.hex", case_verdict);
        $readmemh("tests/cases/decode_received.hex", case_received);
        $readmemh("tests/cases/decode_corrected.hex", case_corrected);
        $readmemh("tests/cases/decode_fail.hex", case_fail);
        if ($isunknown({case_syndromes[CASES-1], case_result[CASES-1], case_verdict[CASES-1],
                        case_received[CASES*PAIRS-1], case_corrected[CASES*PAIRS-1], case_fail[CASES-1]}))
            complain("vectors missing or short");

        for (int link = 0; link < LINKS; link++) begin
            codewords[link] = 0;
            plan_sweep(link, 40 + 9 * link);
        end
        sweep_end = 0;
        for (int link = 0; link < LINKS; link++)
            if (load_cycle[link][codewords[link] - 1] > sweep_end)
                sweep_end = load_cycle[link][codewords[link] - 1];
        sweep_end = sweep_end + 400;
        for (int link = 0; link < LINKS; link++)
            plan_resets(link, sweep_end + 1 + 11 * link);
        for (int link = 0; link < LINKS; link++)
            plan_added(link, load_cycle[link][codewords[link] - 1] + PAIRS + 1);
        last_cycle = 0;
        for (int link = 0; link < LINKS; link++)
            if (load_cycle[link][codewords[link] - 1] > last_cycle)
                last_cycle = load_cycle[link][codewords[link] - 1];
        last_cycle = last_cycle + SOLVER_WAIT + PAIRS + 4 * ROTATION;
        if (last_cycle >= MAX_CYCLES)
            $fatal(1, "DECODE FAIL schedule of %0d cycles too long", last_cycle);
        for (int link = 0; link < LINKS; link++)
            fill_tables(link);
    end

    // checks on the cycle that ends at this edge, then the inputs of the next cycle
    int cycle = 0;
    int failures = 0;
    int checks = 0;
    int array_pulses = 0;
    int start_pulses = -1;
    int sweep_pulses = -1;
    int idle_pulses = -1;
    int solved_sweep = 0;
    int solved_resets = 0;
    int loads_resets = 0;
    int corrected_codewords [LINKS];
    int corrected_symbols [LINKS];
    int uncorrectable_codewords [LINKS];
    int expected_codewords [LINKS];
    int expected_symbols [LINKS];
    int expected_uncorrectable [LINKS];
    int event_deadline [LINKS];
    bit event_uncorrectable [LINKS];
    int event_symbols [LINKS];
    int reset_pending [LINKS];
    int reset_solving [LINKS];
    bit [ROTATION-1:0] residues [LINKS];
    reg [LINKS-1:0]   last_corr_evt, last_uncorr_evt;
    reg [3*LINKS-1:0] last_corr_symbols;
    reg [1:0]         last_phase;

    always @(posedge u_solver.array_clk) array_pulses = array_pulses + 1;

    task automatic complain(input string what);
        failures++;
        if (failures <= 30)
            $display("DECODE FAIL cycle %0d: %s", cycle, what);
    endtask

    task automatic check_link(input int link);
        int k, p, r;
        reg [149:0] want_result;
        reg [19:0]  want_pair, verdict;
        reg [3:0]   want_length;

        // solver result, stable from the deadline until the next load
        k = hold_at[link][cycle];
        if (k != 0) begin
            checks++;
            want_result = (k == HOLD_ZERO) ? 150'd0 : case_result[case_of[link][k - 1]];
            if ({res_omega[70*link +: 70], res_lambda[80*link +: 80]} !== want_result)
                complain($sformatf("link %0d result %h, expected %h (%s)", link,
                    {res_omega[70*link +: 70], res_lambda[80*link +: 80]}, want_result,
                    (k == HOLD_ZERO) ? "reset" : $sformatf("codeword %0d", k - 1)));
`ifndef DECODE_NO_RES_LENGTH
            want_length = (k == HOLD_ZERO) ? 4'd0 : case_fail[case_of[link][k - 1]][7:4];
            if (res_length[4*link +: 4] !== want_length)
                complain($sformatf("link %0d res_length %0d, expected %0d (%s)", link, res_length[4*link +: 4], want_length,
                    (k == HOLD_ZERO) ? "reset" : $sformatf("codeword %0d case %0d", k - 1, case_of[link][k - 1])));
`endif
        end

        // corrected pairs
        r = (cycle >= COR_LAG) ? read_at[link][cycle - COR_LAG] : 0;
        checks++;
        if (r == 0) begin
            if (cor_valid[link] !== 1'b0)
                complain($sformatf("link %0d cor_valid %b without a pair", link, cor_valid[link]));
        end else begin
            k = r - 1;
            p = cycle - COR_LAG - load_cycle[link][k] - SOLVER_WAIT;
            want_pair = fec_of[link][k] ? case_corrected[PAIRS * case_of[link][k] + p]
                                        : case_received[PAIRS * case_of[link][k] + p];
            if (cor_valid[link] !== 1'b1 || cor_first[link] !== (p == 0) ||
                cor_deliver[link] !== deliver_of[link][k] || cor_pair[20*link +: 20] !== want_pair)
                complain($sformatf("link %0d codeword %0d pair %0d: valid %b first %b deliver %b pair %h, expected %h",
                    link, k, p, cor_valid[link], cor_first[link], cor_deliver[link],
                    cor_pair[20*link +: 20], want_pair));
        end

        // verdict after the last pair
        r = (cycle >= DONE_LAG) ? read_at[link][cycle - DONE_LAG] : 0;
        k = r - 1;
        checks++;
        if (r != 0 && cycle - DONE_LAG == load_cycle[link][k] + SOLVER_WAIT + PAIRS - 1) begin
            verdict = case_verdict[case_of[link][k]];
            if (cw_done[link] !== 1'b1 || cw_correctable[link] !== verdict[3] || cw_roots[3*link +: 3] !== verdict[2:0])
                complain($sformatf("link %0d codeword %0d: done %b correctable %b roots %0d, expected correctable %b roots %0d",
                    link, k, cw_done[link], cw_correctable[link], cw_roots[3*link +: 3], verdict[3], verdict[2:0]));
            if (event_deadline[link] != 0)
                complain($sformatf("link %0d event of the codeword before %0d still due", link, k));
            if (!verdict[3]) begin
                event_deadline[link] = cycle + EVENT_LAG;
                event_uncorrectable[link] = 1'b1;
                expected_uncorrectable[link]++;
            end else if (verdict[2:0] != 0) begin
                event_deadline[link] = cycle + EVENT_LAG;
                event_uncorrectable[link] = 1'b0;
                event_symbols[link] = verdict[2:0];
                expected_codewords[link]++;
                expected_symbols[link] += verdict[2:0];
            end
        end else if (cw_done[link] !== 1'b0) begin
            complain($sformatf("link %0d cw_done %b without a codeword", link, cw_done[link]));
        end

        // events change only at clk_h edges and are taken at the clk_h edge that ends phase 1 or 3
        // a link reset may clear them at any edge, which loses at most the event of a link going down
        if (!last_phase[0] && !(reset_at[link][cycle - 1] && !corr_evt[link] && !uncorr_evt[link] && corr_symbols[3*link +: 3] == 3'd0) && (corr_evt[link] !== last_corr_evt[link] || uncorr_evt[link] !== last_uncorr_evt[link] ||
                               corr_symbols[3*link +: 3] !== last_corr_symbols[3*link +: 3]))
            complain($sformatf("link %0d event changed between clk_h edges", link));
        if (phase[0]) begin
            if (corr_evt[link] === 1'b1 || uncorr_evt[link] === 1'b1) begin
                if (event_deadline[link] == 0)
                    complain($sformatf("link %0d event without a verdict", link));
                else if (uncorr_evt[link] !== event_uncorrectable[link] || corr_evt[link] !== !event_uncorrectable[link] ||
                         (corr_evt[link] && corr_symbols[3*link +: 3] !== event_symbols[link][2:0]))
                    complain($sformatf("link %0d event corr %b symbols %0d uncorr %b, expected uncorr %b symbols %0d",
                        link, corr_evt[link], corr_symbols[3*link +: 3], uncorr_evt[link],
                        event_uncorrectable[link], event_symbols[link]));
                if (corr_evt[link] === 1'b1) begin
                    corrected_codewords[link]++;
                    corrected_symbols[link] += corr_symbols[3*link +: 3];
                end
                if (uncorr_evt[link] === 1'b1)
                    uncorrectable_codewords[link]++;
                event_deadline[link] = 0;
            end else if ($isunknown({corr_evt[link], uncorr_evt[link]})) begin
                complain($sformatf("link %0d event unknown", link));
            end
        end
        if (event_deadline[link] != 0 && cycle >= event_deadline[link]) begin
            complain($sformatf("link %0d event missing", link));
            event_deadline[link] = 0;
        end

        // reset coverage
        if (reset_at[link][cycle] && !reset_at[link][cycle - 1]) begin
            if (u_solver.pending[link] === 1'b1)
                reset_pending[link]++;
            if (u_solver.running === 1'b1 && u_solver.slot_owner[link] === 1'b1)
                reset_solving[link]++;
        end
    endtask

    task automatic drive_link(input int link, input int next);
        int k, p, r;
        k = load_at[link][next];
        syn_load[link] <= (k != 0);
        if (k != 0) begin
            syn_value[140*link +: 140] <= case_syndromes[case_of[link][k - 1]];
            residues[link][residue(next)] = 1'b1;
            if (next < sweep_end)
                solved_sweep++;
            else
                loads_resets++;
            if (next > sweep_end && reset_offset[link][k - 1] == 0)
                solved_resets++;
        end else begin
            syn_value[140*link +: 140] <= {$urandom, $urandom, $urandom, $urandom, $urandom};
        end

        r = read_at[link][next];
        rd_valid[link] <= (r != 0);
        if (r != 0) begin
            p = next - load_cycle[link][r - 1] - SOLVER_WAIT;
            rd_first[link] <= (p == 0);
            rd_deliver[link] <= deliver_of[link][r - 1];
            rd_pair[20*link +: 20] <= case_received[PAIRS * case_of[link][r - 1] + p];
            fec_enable[link] <= fec_of[link][r - 1];
        end else begin
            rd_first[link] <= 1'b0;
            rd_deliver[link] <= 1'b0;
            rd_pair[20*link +: 20] <= $urandom;
        end

        rst_link[link] <= reset_at[link][next];
    endtask

    always @(posedge clk_f) begin
        if (cycle >= 8) begin
            for (int link = 0; link < LINKS; link++)
                check_link(link);
        end
        last_corr_evt = corr_evt;
        last_uncorr_evt = uncorr_evt;
        last_corr_symbols = corr_symbols;
        last_phase = phase;

        // array clock gate pulses, counted while the solver is idle
        // counting starts after the reset, because in four states the gate passes one unknown edge
        // before the solver's reset has settled its enable
        if (cycle == 8)
            start_pulses = array_pulses;
        if (cycle == sweep_end)
            sweep_pulses = array_pulses;
        if (cycle == last_cycle - 2 * ROTATION)
            idle_pulses = array_pulses;

        if (cycle == last_cycle) begin
            finish_run();
        end else begin
            rst_f <= (cycle + 1 < 8);
            phase <= (cycle + 1) % 4;
            for (int link = 0; link < LINKS; link++)
                drive_link(link, cycle + 1);
            cycle = cycle + 1;
        end
    end

    task automatic finish_run();
        int total_codewords;
        if (sweep_pulses - start_pulses != 14 * solved_sweep)
            complain($sformatf("%0d array clock pulses in the sweep, expected 14 for each of %0d codewords",
                sweep_pulses - start_pulses, solved_sweep));
        if (array_pulses - sweep_pulses < 14 * solved_resets || array_pulses - sweep_pulses > 14 * loads_resets)
            complain($sformatf("%0d array clock pulses in the reset part, expected %0d to %0d",
                array_pulses - sweep_pulses, 14 * solved_resets, 14 * loads_resets));
        if (array_pulses != idle_pulses)
            complain($sformatf("array clock pulsed %0d times with nothing pending", array_pulses - idle_pulses));
        total_codewords = 0;
        for (int link = 0; link < LINKS; link++) begin
            total_codewords += codewords[link];
            $display("DECODE link %0d: %0d codewords, %0d of %0d slot phases, resets while pending %0d, while solving %0d",
                link, codewords[link], $countones(residues[link]), ROTATION, reset_pending[link], reset_solving[link]);
            $display("DECODE link %0d events: corrected %0d codewords %0d symbols, uncorrectable %0d (expected %0d %0d %0d)",
                link, corrected_codewords[link], corrected_symbols[link], uncorrectable_codewords[link],
                expected_codewords[link], expected_symbols[link], expected_uncorrectable[link]);
            if ($countones(residues[link]) != ROTATION)
                complain($sformatf("link %0d loads cover %0d slot phases", link, $countones(residues[link])));
            if (reset_pending[link] == 0 || reset_solving[link] == 0)
                complain($sformatf("link %0d reset not seen both pending and solving", link));
            if (corrected_codewords[link] != expected_codewords[link] || corrected_symbols[link] != expected_symbols[link] ||
                uncorrectable_codewords[link] != expected_uncorrectable[link])
                complain($sformatf("link %0d event totals differ", link));
        end
        $display("DECODE LINKS %0d, %0d codewords, %0d cycles, %0d array clock pulses, %0d checks, %0d failures",
            LINKS, total_codewords, last_cycle, array_pulses - start_pulses, checks, failures);
`ifdef DECODE_NO_RES_LENGTH
        // a run without the solver's length never passes
        $display("DECODE res_length not connected, its checks left out");
        if (failures == 0)
            $display("DECODE INCOMPLETE");
        else
            $display("DECODE FAIL");
`else
        if (failures == 0)
            $display("DECODE PASS");
        else
            $display("DECODE FAIL");
`endif
        clock_on = 1'b0;
    endtask

    initial begin
        for (int link = 0; link < LINKS; link++) begin
            corrected_codewords[link] = 0;
            corrected_symbols[link] = 0;
            uncorrectable_codewords[link] = 0;
            expected_codewords[link] = 0;
            expected_symbols[link] = 0;
            expected_uncorrectable[link] = 0;
            event_deadline[link] = 0;
            event_symbols[link] = 0;
            reset_pending[link] = 0;
            reset_solving[link] = 0;
            residues[link] = '0;
        end
        last_corr_evt = '0;
        last_uncorr_evt = '0;
        last_corr_symbols = '0;
        last_phase = 2'd0;
    end

endmodule

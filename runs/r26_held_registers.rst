r26: held registers behind their own clock gates
================================================

At three links, 1,485 flip-flops that load seldom and hold otherwise now take their clock through 57 clock gates
of their own, and synthesis removes their hold multiplexers (commits 4117493 and 8c417a0, specification section
Held-register gates). The two-link block keeps its enabled registers, and its netlist synthesizes byte for byte
as release 2.0's (50,312 cells). This record gives the count that chose the registers, the area freed at
synthesis and on a layout built from the commits, and the checks run on them.

Count
-----

The count reads the workload activity of the release 2.0 sign-off (run s12, ``activity/activity.tcl``), which
gives a toggle rate for every pin of the final netlist over the 6,464 clk_f cycles of the workload run.
``python3 scripts/held_flops.py activity/activity.tcl`` lists each register whose flip-flop outputs (QN) toggle
at most once, with the clock taken from the rate at the CLK pins. A single toggle is the reset value leaving the
simulation's start of zeros. The enable of each register was then read from the RTL, and how often it rises
was taken from the flip-flop that follows it (``syn_load``, ``load_far``, ``pending``, ``guard``). The script
was seen to stop on a missing file, on an entry without a number and on a flip-flop whose CLK entry was taken
out.

Of the 14,263 flip-flops that keep their RTL names, 4,657 never toggle and 197 toggle once. No codeword of the
workload carries an error, so the syndromes and the solver's results are zero. The registers that carry them
load zeros once a codeword (24 codewords per link in the run), and their enables do rise. The lock's hunt
registers are the only group whose enable never rises, because every link locks on its first candidate and
never loses lock. Each register group of 8 or more flip-flops that shares one enable, and whose enable is high
in a small share of the cycles, was gated:

.. list-table:: Gated, 1,485 flip-flops at three links
   :header-rows: 1

   * - unit
     - register
     - bits
     - clock
     - enable
     - rises per link
   * - syndrome_unit
     - syn_value
     - 420
     - gclk_f
     - ``sum_last && load_enable``
     - 24
   * - bm_solver
     - holding
     - 420
     - clk_f
     - ``load_in[link]``, reset ``link_reset[link]``
     - 24
   * - bm_solver
     - g_result_transport.lambda_slot, omega_slot
     - 450
     - clk_f
     - ``result_write[link]``, reset ``link_reset[link]``
     - one a codeword
   * - codeword_lock
     - align_word, align_slip
     - 42
     - gclk_f
     - ``retry``, reset ``rst_dp``
     - 0
   * - codeword_lock
     - base_word, base_slip
     - 42
     - gclk_f
     - ``lose``, reset ``rst_dp``
     - 0
   * - codeword_lock
     - step_word, step_bit
     - 39
     - gclk_f
     - ``lose``, or ``retry`` with ``step_wrap`` or ``step_down``, reset ``rst_dp``
     - 0
   * - link_registers
     - pend_status, pend_addr, pend_tag
     - 72
     - clk_h
     - ``take`` (configuration path, no reset)
     - 4

The registers below have quiet outputs in the workload and were not gated.

.. list-table:: Not gated
   :header-rows: 1

   * - unit
     - register
     - quiet bits
     - clock
     - enable
     - reason
   * - chien_forney
     - g_term[0..14].held_a, held_b
     - 900 (894 never, 6 once)
     - gclk_f
     - ``first`` or ``rd_valid``
     - busy in every read-back cycle, and quiet only because the results are zero
   * - chien_forney
     - s1_even, s1_odd, s1_omega, s2_cube, s2_numerator, s3_power, s3_numerator, s4_power, s4_numerator
     - 540
     - gclk_f
     - none
     - pipeline registers that load every cycle
   * - chien_forney
     - cw_degree, cw_over, cw_rootless, cw_fix
     - 15
     - gclk_f
     - ``first``
     - 6 flip-flops a link
   * - chien_forney
     - cw_roots, cw_correctable
     - 12
     - gclk_f
     - ``count_last``
     - 4 flip-flops a link
   * - chien_forney
     - held_symbols, held_corr, held_uncorr
     - 15
     - gclk_f
     - ``cw_done`` outside ``phase[0]``
     - 5 flip-flops a link
   * - chien_forney
     - root_count
     - 12
     - gclk_f
     - ``s1_valid``
     - busy in every read-back cycle
   * - chien_forney
     - corr_symbols, corr_evt, uncorr_evt
     - 15
     - gclk_f
     - ``phase[0]``
     - busy in every other cycle
   * - chien_forney
     - count_degree
     - 9
     - gclk_f
     - none
     - loads every cycle
   * - bm_solver
     - g_syndrome_transport.value_far
     - 420
     - clk_f
     - none
     - transport stage, copies syn_value every cycle
   * - bm_solver
     - res_lambda, res_omega
     - 447 never, 3 once
     - clk_f
     - none
     - far end of the result stage, copies it every cycle
   * - bm_solver
     - delta, theta, gamma
     - 434 never, 2 once
     - array clock
     - ``array_enable``
     - already behind the array gate, 15% of clk_f edges
   * - link_registers
     - corr_sym_count, corr_cw_count, uncorr_cw_count, lock_loss_count
     - 192
     - clk_h
     - none
     - the next count is formed every cycle
   * - codeword_lock
     - few_queue
     - 12
     - gclk_f
     - ``keep || gain``, one entry each
     - 1 flip-flop per entry enable
   * - codeword_lock
     - bad_count
     - 6
     - gclk_f
     - ``check``
     - 2 flip-flops a link
   * - codeword_buffer
     - write_data
     - 15 of 138
     - gclk_f
     - the write enable
     - busy, the rest of the word toggles
   * - tx_ingress
     - reserve[0..3]
     - 96 of 864
     - clk_h
     - the entry's write
     - busy, the control bits of framer words
   * - tx_ingress, rx_egress
     - in_ctrl, fr_rx_ctrl
     - 21, 21
     - clk_h
     - none
     - control bits of framer words
   * - link_control
     - link_count
     - 9
     - clk_f
     - ``link_hold``
     - 3 flip-flops a link

The release 1.1 power record (runs/r19_power.rst) gives 1,012 and 588 flip-flops at two links. Those figures
were not repeated here at two links. value_far and the result stage's far end, 870 flip-flops that copy a
register which itself loads once a codeword, could take the same gates only with an enable that the RTL does
not have now (``syn_load`` and a delayed ``result_write``). That would be a design change of its own.

Gates
-----

Every gate is a clock_gate instance (ICGx4) named ``u_held_gate`` inside a generate block ``g_held_*`` of the
unit, with ``scan_en`` as its test enable. A gate serves at most 32 flip-flops. The solver's holding register
and the syndrome value are split into slices of 32, 32, 32, 32 and 12 bits, and each link's result stage (80
Lambda bits and 70 Omega bits) into four slices of 32 and one of 22. Slice 2 of the result stage takes Lambda
bits 64 to 79 and Omega bits 0 to 15.

.. list-table::
   :header-rows: 1

   * - instance
     - clock
     - gates
     - flip-flops each
   * - ``u_fec.gen_link[n].u_syndrome_unit.g_held_value.g_slice[0..4].u_held_gate``
     - gclk_f
     - 15
     - 32 or 12
   * - ``u_fec.u_bm_solver.g_held_holding.g_holding[n].g_slice[0..4].u_held_gate``
     - clk_f
     - 15
     - 32 or 12
   * - ``u_fec.u_bm_solver.g_result_transport.g_result[n].g_slice[0..4].u_held_gate``
     - clk_f
     - 15
     - 32 or 22
   * - ``u_fec.gen_link[n].u_codeword_lock.g_held_align.u_held_gate``
     - gclk_f
     - 3
     - 14
   * - ``u_fec.gen_link[n].u_codeword_lock.g_held_base.u_held_gate``
     - gclk_f
     - 3
     - 14
   * - ``u_fec.gen_link[n].u_codeword_lock.g_held_step.u_held_gate``
     - gclk_f
     - 3
     - 13
   * - ``u_fec.gen_link[n].u_link_registers.g_held_request.u_held_gate``
     - clk_h
     - 3
     - 24

That makes 30 gates on clk_f, 24 behind the links' clk_f gates and 3 on clk_h. In the synthesized netlist every
one of the 1,485 flip-flops is a plain flip-flop (``$_DFF_P_``) where release 2.0 had one with an enable.

Area
----

.. list-table:: Synthesis of adelboden_fec3
   :header-rows: 1

   * - figure
     - release 2.0 (s12)
     - 8c417a0
     - change
   * - cells
     - 73,807
     - 71,956
     - -1,851
   * - flip-flops
     - 14,271
     - 14,271
     - 0
   * - clock gates
     - 48
     - 105
     - +57
   * - cell area, scan flip-flops (``units.txt``)
     - 11,597.3 um2
     - 11,446.9 um2
     - -150.4 um2
   * - area of the clock gates
     - 14.7 um2
     - 32.1 um2
     - +17.5 um2

Synthesis removes 167.8 um2 of logic and adds 17.5 um2 of gates. The cell types that lose most are OA33, AO33,
AO21 and inverters, where the hold multiplexers were. Synthesis's own estimate of the layout closes clk_f with
+1.6 ps (the solver's load_far to delta), against +3.9 ps for release 2.0. Its ideal-clock figure, by fanout
alone and before buffering, moves from -97.0 ps to -99.0 ps and its total from -21,801 ps to -42,298 ps. The 20
worst ideal-clock ends are all in link 2's tx_ingress reserve, on paths from link_control's link_hold, and
none ends at a held register.

At two links, 4117493 still shared the lock's hunt block between the link counts, and synthesis wrote 50,710
cells (7,833.1 um2) for the two-link block, equal to release 1.1's register by register but not gate by gate.
From 8c417a0 the lock keeps its released block at two links, and the two-link netlist is the same file as that
of the release 2.0 build (50,312 cells, 7,804.0 um2).

A layout was built from 4117493 with ``make finish LEVEL=adelboden_fec3`` in the frozen outline. 8c417a0 gives
the same three-link netlist byte for byte, so the layout stands for both. The sign-off's placement check gives
its cell area. The other rows count the DEF of each stage in the same way (cells without fill, taps and
macros, which gives 12,329.24 um2 on the s12 layout).

.. list-table:: Final layout of adelboden_fec3
   :header-rows: 1

   * - figure
     - release 2.0 (s12)
     - 8c417a0
     - change
   * - cell area
     - 12,329.24 um2
     - 12,180.99 um2
     - -148.25 um2
   * - placed cells
     - 81,666
     - 79,567
     - -2,099
   * - cell area after placement
     - 11,949.4 um2
     - 11,802.6 um2
     - -146.7 um2
   * - clock gates, area after the tree builder's sizing
     - 48, 16.7 um2
     - 105, 57.7 um2
     - +41.1 um2

The layout leaves 149.0 um2 under the cell-area goal of 12,330 um2, where release 2.0 left 0.8 um2. The flow's
own timing of the final layout meets setup and hold in both modes at both corners (clk_f +47.0 ps, clk_h
+93.3 ps, clk_q +256.3 ps at SS, hold +9.6 ps at FF). ``make clock-report`` gives clk_f insertion of 345.7 ps
at SS against the limit of 350 ps (334 ps in s12), with a skew of 52.7 ps, and every crossing within 57.9 ps.
The held gates behind the links' clk_f gates add a second gate to those sinks' paths.

Checks
------

Every check below ran on 8c417a0 unless it names 4117493. The RTL of the two commits is the same at three links
in function, and their three-link netlists are the same file.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make release-equivalence`` (two-link netlist against release 1.1's, register by register)
     - equivalent
   * - ``make equivalence LEVEL=adelboden_fec3`` (placed netlist against the RTL)
     - equivalent
   * - ``make equivalence-bad LEVEL=adelboden_fec3`` (4117493)
     - the damaged copy is found not equivalent (exit 1), so the target passes
   * - ``signoff run signoff/adelboden_fec3.toml --only design,bench``
     - design 14 of 14, bench 15 of 15, latency 86 in every run, codeword 264, and the twelve run logs equal s12's
       line for line, in 20.6 s of simulation against 22.7 s
   * - ``signoff run signoff/adelboden_fec.toml --only design,bench``
     - design 14 of 14, bench 15 of 15, latency 70, codeword 264, and the twelve run logs equal those of the release
       2.0 build's two-link sign-off line for line
   * - ``signoff run signoff/adelboden_fec3.toml --only coverage,mutants``
     - coverage 98.8% of lines (882 of 893) and 96.5% of branches (411 of 426), mutants 30 of 30 caught (1 proved
       equivalent) and 17 of 20 in control logic
   * - ``make xstate LEVEL=adelboden_fec3``
     - XSTATE PASS, 1,890 data words
   * - ``make clock-checks LEVEL=adelboden_fec3``
     - CLOCKS PASS for divider_start, divider_upset and disabled_gates
   * - ``make relock-rtl LEVEL=adelboden_fec3``
     - RELOCK PASS, 100 rows with latency 86 in each
   * - ``make decode-test LEVEL=adelboden_fec3`` (4117493, the solver is the same in 8c417a0)
     - DECODE PASS in both simulators, 504 codewords over all 42 slot phases
   * - ``signoff run signoff/adelboden_fec3.toml --only placement,rtl`` on the layout above
     - placement 4 of 4 items, cell_area_um2 12,180.99 and 79,567 placed cells; rtl 7 of 7 items, 464 of 464
       outputs and 14,109 of 14,311 next states proved, and the other 202 (95 of the solver's delta, 92 of the RS
       encoders' remainder, 15 in Chien and Forney) rest on 64 random runs of 20,000 cycles without a difference,
       where s12 left 186 (72, 100 and 14)
   * - ``make clock-report LEVEL=adelboden_fec3`` on the layout above
     - 0 failures at SS and FF
   * - fault patches (``git apply --check``)
     - all ten apply, after fault_C1_no_slot_bypass.patch was brought up to date

The C1 patch plants the same fault as before: no bypass of the holding register, and a load that wins over the
slot start in ``pending``. It now changes ``pending`` in both generate branches, the gated one at three links
and the enabled one at two. Applied to a copy of 8c417a0, ``make decode-verilator`` fails with ``DECODE FAIL
cycle`` at three and at two links. The R7 patch, whose overrun now also opens the request's gate, still fails
the bench's config run at three links.

The mutant draw is the one of release 2.0 but for two mutants: one on the request's status and one on the PMA
gearbox's word_last are drawn instead of two on the enabled loads of the syndrome value and the result stage,
whose statements are gone at three links. The three survivors are those of release 2.0 (runs/mutants.rst), and none of them can
be shown at the ports:

- rtl/link_control.v:54 (gate_en stuck at 1 in the STOPPED state): the datapath clocks of a disabled link keep
  running, which only the gated clocks themselves show. ``make clock-checks`` (disabled_gates) catches it.
- rtl/rx_symbol_gearbox.v:66 (gb_deliver inverted): only clk_h logic reads the register, and the mutant flips
  it back on the clk_f edge in between, so every clk_h capture takes the right value.
- rtl/tx_ingress.v:87 (the write index compare stuck at 1): it changes no output in a reachable state, but the
  sign-off's proof of that times out.

No mutant of the draw lands in a held gate's enable. The reset term of the gates of the holding and result
registers has no test that shows it at the ports. A link reset leaves those registers cleared, but without the
term they would keep their last value. Read from the RTL, that value is overwritten by the link's next load
before anything reads it, so no run can tell the two apart. The equivalence proof holds the netlist to the RTL
there.

Coverage misses the step wrap of the hunt (``step_wrap``) in three places where it missed it in one, because
the candidate and step registers now take it through their own next-value expressions. No bench run hunts
past 2,640 bits.

Not run
-------

Gate-level runs, the sign-off's gating, slack, clock and power checks, and the whole sign-off were not run on
this layout. Workload power was therefore not measured. The layout's timing is the flow's, not the sign-off's.
``signoff lock`` reports N/A in this checkout, because there is no lock to compare with. The two-link block was
not laid out again, and the project's own checks ran at three links only.

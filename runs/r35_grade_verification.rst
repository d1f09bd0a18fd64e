r35: function of the 25G level
==============================

The 25G level ``adelboden_fec3_25g`` carries the function of release 2.2 and is tested with release 2.2's
patched bench, now copied into its own build folder with one patch (``grade/tb_25g.patch``, applied by ``make
grade-copy LEVEL=adelboden_fec3_25g`` with ``patch -F0``). The design file and the extra bench of
``signoff/adelboden_fec3_25g.toml`` name that copy. This run covers the bench at 775.8 ps, coverage and the mutant
draw on the RTL, and the hold run at gate level on release 2.2's netlists and on the 25G synthesized and final
netlists. The 25G final netlist is the one of the project checkout at the time of the run (MD5 ff9d7edb), which
may still be replaced.

Bench at the 25G period
-----------------------

With release 2.2's bench copy, the first ``signoff run signoff/adelboden_fec3_25g.toml --only mutants,coverage``
stopped before any mutant was drawn, because the workload run failed on the unchanged RTL::

    BENCH FAIL link 0 word 49 of a codeword 245 clk_f cycles after its anchor, pattern has 244 (clk_f cycle 1942)

The bench toggles clk_f every half period, 387.9 ps at 775.8 ps, and its time precision of 1 ps rounds that
delay to 388 ps. The clock therefore ran at 776 ps while the bench took the cycle index from the time divided by
775.8 ps. The index gains half a cycle after about 1,940 cycles, where the first check fell. At 822 ps the half
period of 411 ps is exact, so release 2.2 never met this. The grade's patch sets the precision to 100 fs, which
holds 387.9 ps exactly. With it ``signoff run signoff/adelboden_fec3_25g.toml --only bench -j 4`` passes 15 of 15
items in 46 s, among them the twelve design runs and the hold run, with a receive latency of 86 and a codeword
period of 264 clk_f cycles.

Coverage and mutants
--------------------

``signoff run signoff/adelboden_fec3_25g.toml --only mutants,coverage -j 4`` after ``make eco-copy
LEVEL=adelboden_fec3_eco1``, with the grade's bench copy:

===========================  =====================  =======================================
figure                       limit                  25G RTL, grade bench (this run)
===========================  =====================  =======================================
lines                        90%                    98.78% (888 of 899), design runs alone 98.6%
branches                     90%                    96.51% (415 of 430), design runs alone 96.3%
mutants, all modules         26 of 30               30 of 30, one more proved equivalent
mutants, control logic       14 of 20               17 of 20
===========================  =====================  =======================================

The draw is release 2.2's (run s18) row for row: 31 mutants over all modules, of which rtl/link_control.v:75 was
proved equivalent and replaced, and 20 in control logic, with the same three survivors. The 15 places left
uncovered are those of s18, among them the four saturation arms of the counters. No new bench test was added, so
the figures before and after are these.

Survivors
---------

No port shows any of the three survivors, so each has a reason read from the RTL and, where one could be made,
a check of the project's own that fails on a copy of the RTL with the mutant applied by hand.

.. list-table::
   :header-rows: 1

   * - survivor
     - reason and check
   * - rtl/tx_ingress.v:87 (109): the compare ``{29'd0, write_index} == i`` stuck at 1 for entry 3 of link 0's
       reserve
     - Every push also writes entry 3. That entry holds a word only at count 4, and no push comes at count 4: a
       push needs ``in_ready``, the ``fr_tx_ready`` of the cycle before, which was set only when the count with
       that cycle's word stayed under 4. The extra write therefore lands in an empty entry, and ``enc_data`` of an
       empty reserve is replaced by idle characters in encoder_66b. ``make reserve-proof`` proves the module's
       outputs equal in 4 s (``fr_tx_ready``, ``enc_avail``, ``enc_data`` and ``enc_ctrl`` while available,
       ``req_word`` while valid), given that the enable rises only under rst_dp. ``make reserve-proof-bad``
       passes because the same proof fails for entry 2, with a counterexample at step 10. Without the enable
       condition the proof fails too: a disable and an enable with no datapath reset overfill the reserve, which
       link_control prevents.
   * - rtl/link_control.v:54 (93): gate_en set in the STOPPED state of link 1
     - The gates open again one cycle after they close, while rst_dp still holds the link's datapath in reset, so
       only its gated clocks change. ``make clock-checks LEVEL=adelboden_fec3_25g CLOCK_TESTS=disabled_gates``
       fails with 6,351 failures on a copy with the change in every link ("gated clock gclk_f changed to 0 while the link is disabled", from
       clk_f cycle 182) and passes on the RTL.
   * - rtl/rx_symbol_gearbox.v:66 (95): gb_deliver of link 0 inverted
     - The mutant inverts the register's output and reloads it with the inverse at every clk_f edge that is no
       clk_h edge. The value turns back before the next clk_h edge, and detranscoder reads it only there (with
       ``gb_valid & gb_first``), so every capture sees the right value.

Hold run at gate level
----------------------

``make -j 4 hold-run LEVEL=...`` simulates ``+test=hold`` of the level's bench on its synthesized and final
netlists with the kit's cell models, from random starts 1 to 3 and from all ones, at the level's clk_f period
(tools/README.rst). The netlists are the project checkout's, copied to the same paths.

==================================================  ===========  ==========================================
netlist                                             period       result
==================================================  ===========  ==========================================
release 2.2 synthesized (adelboden_fec3_eco1)       822 ps       4 of 4 BENCH PASS, 103 exact responses
release 2.2 final (eco1/6_final.v)                  822 ps       4 of 4 BENCH PASS, 103 exact responses
25G synthesized                                     775.8 ps     4 of 4 BENCH PASS, 103 exact responses
25G final (base/6_final.v, MD5 ff9d7edb)            775.8 ps     4 of 4 BENCH PASS, 103 exact responses
release 2.1 final (base/6_final.v), as bad input    822 ps       fails from all ones, exit 1
==================================================  ===========  ==========================================

Every passing run ends at clk_f cycle 27,138 with a latency of 86. The counts of the runs differ with the seed,
as the bench's stream does. Release 2.1's netlist has no hold register, and its run fails at the first read::

    BENCH FAIL link 0 response 000000000006805c to request 000000000006015c, expected status/address/tag of 000000000006815c (clk_f cycle 57)
    hold-run: final netlist from ones failed (exit 1)

A time-out also fails (``HOLD_TIMEOUT=30`` on the synthesized netlist: exit 124). A two-state run stays on one
core, so the four runs of a netlist go side by side: about 5.5 minutes for a synthesized netlist and 9 to 11
minutes for a final one, at a load average of up to 32.

Not run
-------

The hold run must be repeated on the 25G final netlist that is signed off, if it differs from this one. The
faults of the 25G configuration, whose builds now call ``make grade-copy``, were not run here.

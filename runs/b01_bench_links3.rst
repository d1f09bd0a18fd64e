b01: the testbench and the project's simulations at two and three links
=========================================================================

The sign-off bench (``tb/adelboden_fec_tb.sv``) and the project's own simulations (``tb/xstate_tb.sv``,
``tb/clock_checks_tb.sv``, ``tb/relock_tb.sv``, ``tb/scan_shift_tb.sv``) take the link count from the define
``LINKS``, which is 2 when it is not given. At 2 the bench instantiates the two-link top ``adelboden_fec`` as
``dut`` and at 3 the derivative top ``adelboden_fec3``. Neither gets a parameter. The derivative's design JSON
already gives ``"defines": {"LINKS": 3}``, and nothing more was needed. The make targets pass ``-DLINKS=3``
(``DECODE_LINKS=3`` for the decode test) when ``LEVEL=adelboden_fec3``.

The figures below come from a working state that already held the solver's transport stages at three links,
so ``SOLVER_WAIT`` is 14 x LINKS + 17 = 59 and the scheduled receive latency is 86 at three links, as the
specification states, where the schedule before the transport stages gave 84 (14 x LINKS + 15). The working
states named here were not kept in the history. Their ``tb/``, ``rtl/`` and ``tests/cases/`` are those of
commits 9af7d39 and 1bec778, and the checks were repeated on the committed state (section "Repeated on the
commits" below). The bench requires every measured latency to equal ``RX_LATENCY = 8 + SOLVER_WAIT + 19``
(70 at two links, 86 at three), and every run still checks the 100-cycle limit.

Changes to tb/ and tests/cases since release 1.1
-------------------------------------------------

The diff is taken against ``ca26159``, the release 1.1 record, whose ``tb/`` and ``tests/cases/`` are the same as
those of ``1dc9d7e``, the commit release 1.1 was built from. Files:
``tb/adelboden_fec_tb.sv`` +130 -98, ``tb/clock_checks_tb.sv`` +91 -39, ``tb/relock_tb.sv`` +42 -28,
``tb/scan_shift_tb.sv`` +33 -22, ``tb/xstate_tb.sv`` +40 -21, ``tb/decode_tb.sv`` +2 -2. No
``tests/cases/*.hex`` file changed. The bench drives the same vector stream into every link, so no vector is
per link and the three-link runs need no new one. ``python3 model/make_cases.py --check`` and
``model/make_decode_cases.py --check`` pass. The other changes under ``tests/cases`` (floorplan cases and fault
scripts) belong to the flow work. An excerpt:

.. code-block:: diff

   -  localparam int LINKS = 2;
   +  localparam int LINKS = `LINKS;
   +  localparam int SOLVER_WAIT = 14 * LINKS + (LINKS > 2 ? 17 : 15);
   +  localparam int RX_LATENCY = 8 + SOLVER_WAIT + 19;
   -  adelboden_fec dut (
   -    .clk_f(clk_f),
   +  if (LINKS == 2) begin : g_top
   +    adelboden_fec dut (`ADELBODEN_FEC_TB_PORTS);
   +  end else if (LINKS == 3) begin : g_top
   +    adelboden_fec3 dut (`ADELBODEN_FEC_TB_PORTS);
   +    else if (latency != RX_LATENCY)
   +      fail($sformatf("link %0d receive latency %0d clk_f cycles, the schedule gives %0d at %0d links", ...
   +    for (int d = 1; d <= LINKS; d++)
   +      disable_enable(d % LINKS);

The twelve runs and their checks are the same at both link counts. Every link carries traffic in the workload
run, and ``FIGURE codeword_cycles`` is the largest interval on any link. The following checks cover every link
now, where before they covered one or two named links:

- offsets: every link steps through all 80 offsets (even links up from 0, odd links down from 80).
- resets: every link in turn is disabled and enabled, link 1 first and link 0 last.
- hunt and zeroline: the counters of every link are read.
- zeroline: every link from 1 on gets the zero line, the configuration vector and the noise line.

At two links the stimulus differs from release 1.1 only in the resets run. That run now disables and enables link 0 as
well, and it ends at clk_f cycle 48,515 instead of 42,490. The exact latency check is new at both link counts.

Bench at two and three links
----------------------------

=======================================================  ==============================  ==============================
sign-off run                                             two links, ``build/tb3/so2``    three links, ``build/tb3/so3``
=======================================================  ==============================  ==============================
command                                                  ``--only lock,design,bench``    ``--only design,bench``
verdict                                                  lock, design and bench PASS     design and bench PASS
runs passed                                              12 of 12                        12 of 12
``bench_codeword_cycles``                                264                             264
``bench_rx_latency_cycles``, min and max over the runs   70, 70 and 70                   86, 86 and 86
``rtl_simulation_s`` (Verilator cpu, 12 runs)            26.3 s                          37.3 s
longest runs                                             offsets 10.9 s, hunt 4.3 s      offsets 15.7 s, hunt 6.0 s
=======================================================  ==============================  ==============================

Every run prints ``FIGURE rx_latency_cycles``, because every run decodes. The sign-off counts CPU seconds,
which grow when the machine is loaded. The two runs above ran side by side at a load average of about 16 on 15
cores. The same three-link binary took 29.5 s for the 12 runs one after another at a load of about 5, and the
two-link one 26.5 s. At three links the bench stays under the 40 s of the design JSON, with about 3 s to spare
on a loaded machine. No run was trimmed. The offsets run, about 359,400 clk_f cycles at either link count,
takes 42% of the time, and the lock and hunt rules set its length.

Decode unit test
----------------

``make decode-test DECODE_LINKS=3`` (``build/tb3/decode/links3``) passes in Verilator and in the four-state simulator. Each of the
three links loads in all 42 of 42 slot phases of the 14 x 3 rotation. There are 504 codewords, 49,804 cycles and
425,304 checks, with 0 failures, and each link is reset while pending (11 or 12 times) and while solving (7
times). At two links (``build/tb3/decode/links2``) each link covers 28 of 28 phases over 224 codewords, in both
simulators. The planted fault ``fault_C1_no_slot_bypass.patch`` was applied to a copy of the repository under
``build/tb3/c1/repo``. There, ``make decode-verilator`` fails with ``DECODE FAIL cycle`` at three links (9
failures, the first at cycle 918, link 1) and at two links (6 failures).

The project's simulations
-------------------------

====================================  =====================================  =====================================
target (RTL)                          two links                              three links
====================================  =====================================  =====================================
``make xstate``                       PASS, 640 and 640 words by link        PASS, 630, 630 and 630 words by link
``make clock-checks``                 PASS, all three runs                   PASS, all three runs
``make relock-rtl``                   PASS, 80 rows, every latency 70        PASS, 100 rows, every latency 86
====================================  =====================================  =====================================

For three links the runs were ``make xstate clock-checks relock-rtl LEVEL=adelboden_fec3``. The folders are
``build/tb3/checks*``, ``build/tb3/clocks*f`` and ``build/tb3/relock*``. In the relock report a rst_n release
comes 21 clk_f edges after the pin at three links too. The report now expects 20 x (LINKS + 2) rows, and it
expects the schedule's latency unless ``RELOCK_LATENCY`` says otherwise.

Not run: ``make scan-shift`` and ``make relock-netlist``. They need a final layout, and ``build/`` holds none at
either link count, since the release layout is not there and the derivative has none yet. Both are ready: they
pass ``LINKS`` and instantiate the level's top. The scan test now shifts for twice the longest chain, with at
least the 1,600 cycles of release 1.1. It was elaborated against the RTL at both link counts, with a stand-in
chain table (``build/tb3/scan_smoke``). That gave 1,600 and 1,682 cycles and no pass verdict, since the RTL has
no chains.

Mutants and coverage
--------------------

=======================================  =============================  ===============================
``--only mutants,coverage -j 4``         two links, ``build/tb3/so2m``  three links, ``build/tb3/so3m``
=======================================  =============================  ===============================
mutants over all modules (bar 26 of 30)  27 of 30 (90%)                 30 of 30 (100%)
mutants in control logic (bar 14 of 20)  17 of 20 (85%)                 17 of 20 (85%)
replaced as shown to change no output    4                              2
lines, branches (bar 90%)                98.2%, 96.6%                   98.2%, 96.9%
=======================================  =============================  ===============================

The first three-link draw had six survivors. It ran on a working state before the transport stages, and so did the
rebuilt mutant bench and the RTL copies named below. Four of the six got better tests:

- rtl/rx_egress.v:33, bit 22 of link 2's response stuck at 0. Only link 0 (the config run) and link 1 (the
  configuration vector) ever saw a response with address bit 6 set. zeroline now runs the vector on every link
  from 1 on, and the mutant fails there with link 2's response to address 0xFF.
- rtl/link_control.v:89, link 0's release after an enable taken off the clk_q edge. Only link 1 was ever
  disabled. The resets run now disables and enables every link, and the mutant fails there ("link 0 first
  codeword word loaded 18 clk_q edges after release").
- rtl/codeword_buffer.v:81, link 2 issuing read-back from every clk_h edge between a reset and its first lock.
  zeroline, with link 2 on a zero line, now fails it on link 2's counters (in an intermediate draw; the final draw
  does not hold it). clock-checks' disabled_gates now also requires that no codeword buffer read clock changes on
  an all-zero line. A copy of the RTL with the mutant in every link fails that with 1,672 changes on each link.
- rtl/link_control.v:54, the gates of link 1 opened again while it is stopped. The ports do not change, since
  the datapath is held in reset. clock-checks' disabled_gates catches it on a copy of the RTL with the mutant in
  every link, with gclk_f of link 0 changing while that link is disabled. This is the same case as the two-link
  survivor at line 77.

The final three-link draw leaves three survivors:

- rtl/link_control.v:54 (number 94): caught by ``make clock-checks`` as above. The sign-off bench sees only the
  ports.
- rtl/rx_symbol_gearbox.v:66 (number 96), gb_deliver inverted: read only by clk_h logic, which captures it before
  the flip. This is the same argument as the two-link survivor at line 67 in ``runs/mutants.rst``.
- rtl/tx_ingress.v:87 (number 107), the compare stuck at 1 for entry 3. In the mutated netlist the mutant enables
  only ``reserve[3]``'s write. Entry 3 then always holds the newest word pushed. It is read only when the reserve
  holds four words, and the newest word is there then in the correct design too. So the mutant changes nothing
  that can be reached, but the proof from zeros did not finish within its time.

The final two-link draw differs from release 1.1's, because the solver's text changed. Five of its six
survivors are those of ``runs/mutants.rst``. rtl/link_control.v:77 and rtl/clock_divider.v:55 are caught by
``make clock-checks``. rtl/rx_symbol_gearbox.v:67, rtl/chien_forney.v:40 and rtl/codeword_lock.v:90 are argued
there. The new one is rtl/detranscoder.v:36 (number 112), where ``~gb_first`` is stuck at 1, so a block may be
emitted in the first word of a codeword. That needs blocks of the previous codeword still to be left. The 80
blocks end with the message bits, about word 129 of 132, and a read-back, once begun, always runs to its last
word. So it cannot be reached either, and no bench can catch it through the ports.

Repeated on the commits
-----------------------

CI on a fresh clone of ee2f4de (``.ci/run`` with an empty HOME, ``ci: 18 passed, 0 failed`` in 636 s) ran
``--only lock,design,bench,mutants,coverage`` at both link counts, and the whole sign-offs s10 and s11 ran the
bench, coverage and mutants again on the same commit (runs/s10_rebuild_both_levels.rst). All twelve runs pass at
both link counts, with ``rx_latency_cycles`` 70 and 86 in every run and ``codeword_cycles`` 264. The draws
equal the final draws above: 27 of 30 and 17 of 20 at two links, with the six survivors named above, and 30 of
30 and 17 of 20 at three links, with rtl/link_control.v:54, rtl/rx_symbol_gearbox.v:66 and rtl/tx_ingress.v:87
surviving. Coverage is 98.2% of lines and 96.6% of branches at two links, 98.2% and 96.9% at three. The
sign-off counted 18.7 s and 24.9 s of simulation for the twelve runs in CI. The scan shift and the netlist relock
report, not run above, pass on the s10 and s11 layouts (14,252 bits over 16 chains at three links, 16,543 at
two; 100 relock rows at latency 86 on the derivative's netlist, runs/v02_views_derivative.rst).

Failed or not run
-----------------

- Nothing failed in the final draws.
- Not run on the working state: ``scan-shift``, ``relock-netlist`` and the sign-off's gatesim, since ``build/``
  then held no final layout at either link count. All three pass on the s10 and s11 layouts.
- The three-link bench total is 37.3 s under load, 2.7 s below the 40 s aimed at. A slower or busier machine
  may go over it, which the sign-off reports as a note.

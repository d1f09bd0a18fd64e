Adelboden-FEC design review
===========================

The plan was checked against the requirements before design work, by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Each fault below was shown with a failing case, and
the plan was fixed for each. R1 to R8 were found in the first plan, and S1
to S6 in the plan after those fixes. C1 to C5 were found in the changes that
followed the first synthesis: two links per block, divided clocks made by
clock gates on clk_f, and a solver result written at the end of the slot. G1
collects the faults that the first whole sign-off found in the built
design. H1 to H3 were found in the changes of release 1.1: chains of equal
length that pass between clock trees through lock-up latches, the chain
order taken again after the tree, and RVT flip-flops where the slack
allows. D1 to D4 were found in the plan of the three-link derivative
adelboden_fec3, against the requirements and the released two-link design. F1
to F4 were found in the work towards release 2.0 of the derivative, and E1
to E6 in the plan of its release 2.1 (held registers behind clock gates of
their own, a clock trunk, hold at the macro inputs and spare cells). K1 to
K6 were found in the plan of its release 2.2, the counter hold built from
spares in the metal layers of release 2.1. L1 to L5 were found in the plan of
release 3.0, the 25G speed grade adelboden_fec3_25g, and L6 in its first
layout. V1 and V2 were found in the receive verdict of every level and are
closed by new layouts of all four. A fault is closed when the test or run named for it passes. Open marks a check
that does not exist yet. Whole sign-off below means run s02 on the final
layout. A planted fault brings a finding back in a copy of the project, from
a patch or a damage script in tests/cases/, and the faults check of the
sign-off requires the named check to fail on it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Synchronous resets sat behind stopped clocks. rst_n held the divider, so the clk_h and clk_q registers (about 5,900 flip-flops) saw no edge in reset, and a link's clock gates closed in reset, so its registers were never reset. fr_tx_ready stayed high or unknown, pma_tx_data froze, and the first word after the release went into logic that had not been reset.
     - high
     - The divider runs in reset and is cleared synchronously when rst_n asserts and after it releases. The reset of each domain is held 8 more clk_f cycles with the clocks running, and the three domains are released together at one clk_q edge. Clock gates are forced open in reset. A disable puts the link into reset before its gates close, and the configuration path is not gated.
     - +test=resets (rst_n and each rst_link_n alone in mid-traffic, ready and valid low, other links undisturbed, a word offered in the first clk_h cycle after the release, then disables and enables of link 1). The four-state run (make xstate) from all unknown, checked from the release on and through a second rst_n. The gate-level runs from all ones and from random starts in the whole sign-off.

       Planted fault: tests/cases/fault_R1_divider_stopped.patch fails bench (+test=resets).
   * - R2
     - One ICGx1 per macro clock drove a single 25 fF pin without a tree. At SS that gives about 314 ps of slew against the 227 ps limit and 110 to 150 ps of latency, which breaks the insertion limit and the 80 ps crossing skew at the buffer read and costs hold buffers at FF.
     - high
     - A gate that drives one macro clock pin is an ICGx4 or stronger, and its delay is counted in the clk_h balance. The shared write data and address nets take their hold buffers before they branch.
     - Sign-off clocks: clock slew at most 46 ps at the register clock pins at TT. make clock-report with the macro clock pins among the sinks. Hold at the macro inputs passes at FF in the whole sign-off.

       Planted fault: tests/cases/fault_R2_weak_macro_clock_gate.py makes the write clock gate of one macro an ICGx1 that drives the pin without a buffer, in a copy of the final DEF. make clock-report, on parasitics extracted from that copy, fails on a clk_h skew of 90.3 ps at SS. The sign-off clocks and electrical checks pass the same copy, because neither holds the macro pin to a slew limit. The clocks check reads the register clock pins, and the electrical check holds the gate output to its own 320 ps limit (314 ps).
   * - R3
     - The area estimate took cell widths for areas and came out three times too large. The outline was 360 x 180 um (19% utilization) instead of about 216 x 108 um at 52%, and the macro stacks and route lengths were derived from it.
     - medium
     - Areas come from the kit's LEF (scan flip-flop 0.365 um^2, other cells about 0.115 um^2). The outline is about 216 x 108 um for three links and is set from the first synthesis. Macros stand in stacks of two.
     - The first synthesis gave 50,618 cells at two links. The outline follows from the synthesized area with the flip-flops at scan size (Adelboden-FEC specification, section Floorplan). The floorplan check in make ci (utilization, halos, orientation, legal placement) reports 51.7% on the final outline.
   * - R4
     - The south band west of the notch, 30% of the core, held the clk_f symbol paths, 53% of all cells, for a local density of about 83%.
     - medium
     - Units go to bands by area. Chien and Forney and the transmit symbol gearbox move north beside the macros, and band sizes come from the synthesized unit areas.
     - The floorplan check in make ci, with band densities of 52.0% (south band) and 54.9% (rest of the core) after global placement.
   * - R5
     - With more than 7 errors the locator degree is 7 in practice (1,500 of 1,500 random cases with 8 to 15 errors), so a verdict from a degree above 7 before read-back catches almost none. 41% of such codewords had roots among the 528 positions, so symbols were changed and counted as corrections.
     - medium
     - The verdict is made when the Chien search ends. An uncorrectable codeword is delivered with the corrections that its roots gave. Its counts are held and added only if the register length L is at most 7, the degree equals L and the root count equals L (rows V1 and V2), and otherwise only the uncorrectable counter counts it.
     - +test=uncorrectable_a, +test=uncorrectable_b and +test=uncorrectable_c (514 distinct codewords with 8 to 15 symbol errors per link, every word and all four counters checked against the model). Register lengths above 7 in make decode-test, 16 cases, six of them with a Lambda of degree above 7.

       Planted fault: tests/cases/fault_R5_degree_verdict.patch fails bench (+test=uncorrectable_a).
   * - R6
     - Bit offset 0 put a codeword's last bit one PMA word earlier than offsets 1 to 79, so either its latency differed by 4 cycles or the fixed schedule grew to 102 cycles at four links.
     - medium
     - The slip offset takes values 1 to 80 in a window of the current and the previous PMA word, so the word that holds the last bit is always the current one.
     - +test=offsets (all 80 offsets, relocks from offset 79 to 0 and from 0 to 79). rx_latency_cycles is 70 in every run.

       Planted fault: tests/cases/fault_R6_offset_zero.patch fails bench (+test=offsets).
   * - R7
     - Requests can arrive in 80 of 132 clk_h cycles, but responses leave only in the 52 free fr_rx cycles. Back-to-back reads lost responses, and a clear-on-read could erase a count that was never reported. A clear and an increment in one cycle had no stated outcome.
     - medium
     - A link has one request outstanding. A request that arrives while a response is pending is discarded without effect. A counter is captured and cleared in the cycle its response is sent, an increment in that cycle is kept, and counters saturate.
     - +test=config (requests in every ready cycle during traffic with injected errors, answered reads plus a final read of each counter summing to the injected corrections, discarded requests changing nothing).

       Planted fault: tests/cases/fault_R7_request_overrun.patch fails bench (+test=config).
   * - R8
     - The kit's fakeregfile_32x46 model ORs a write into the word and reads unknown with ren_in low. In a four-state run every zero bit written read back unknown, and fr_rx_ctrl went unknown at the first codeword. In two states the second codeword was ORed with the first once the ring wrapped.
     - medium
     - The project's own macro model replaces the masked bits on a write and reads unwritten words as unknown, and it is named for sign-off and every simulation. ren_in is high whenever the read clock runs, and read-back starts only from an anchor of a locked link.
     - The project's own macro model in every simulation. +test=errors and +test=correctable, long enough for the ring to wrap. The four-state run (make xstate) across the first lock with clean codewords and codewords of 7 and 9 errors, with fr_rx_valid and fr_rx_ctrl never unknown. The gate-level runs in the whole sign-off.
   * - S1
     - A configuration request entered the reserve and took one of the 80 block slots of a codeword, so every later CPRI word, control word and hyperframe start on the line moved by one block.
     - high
     - tx_ingress takes a request for the configuration path before the reserve, so it uses no line slot. An underrun, where the encoder needs a block and the reserve is empty, sends an idle block.
     - +test=hyperframe: a request every 20 to 40 clk_h cycles among sustained traffic with no idle word allowed and every word checked in its line slot, then withheld data on both links with the received stream equal to the sent words plus exactly the predicted number of idle words in one place. +test=config: requests in every ready cycle.

       Planted fault: tests/cases/fault_S1_request_slot.patch fails bench (+test=hyperframe).
   * - S2
     - An all-zero line has zero syndromes at every alignment, so the hunt locked on its first candidate at any bit offset, and the dead line was delivered as data words.
     - high
     - A candidate, or a codeword judged while locked, with fewer than 8 nonzero received symbols is bad. A zero line does not gain lock, and a locked link loses it after 4 such codewords.
     - +test=zeroline.

       Planted fault: tests/cases/fault_S2_zero_line_lock.patch fails bench (+test=zeroline).
   * - S3
     - A disabled link held fr_tx_ready low, so the request that enables it again could not be taken, and only a reset brought the link back.
     - high
     - A disabled link keeps fr_tx_ready high from the ungated configuration path, executes and answers requests, and discards data words. link_enable resets to 1.
     - +test=resets (disable, requests and data words while disabled, enable, hunt from A_init).

       Planted fault: tests/cases/fault_S3_disabled_ready.patch fails bench (+test=resets).
   * - S4
     - Asynchronously asserted resets drove synchronous reset inputs, so port registers could clear on different edges, and the divider clear could be cut short.
     - high
     - Each reset pin enters an asynchronous capture stage of two flip-flops, followed by two plain clk_f flip-flops, before it reaches any synchronous reset or the divider clear.
     - +test=resets (outputs at reset values within 8 clk_f cycles of the pin falling). The crossing check of the reset pins in the whole sign-off.

       Planted fault: tests/cases/fault_S4_raw_reset.py wires the inverted rst_n pin past the synchronizer stages in a copy of the final DEF, which fails crossings (reset/rst_n).
   * - S5
     - The functional constraints fix test_mode = 0 and the shift constraints fixed scan_en = 1, so the scan capture cycle (test_mode = 1, scan_en = 0) was timed in neither mode.
     - medium
     - The shift-mode constraints leave scan_en free, so the capture paths with test_mode = 1 are timed at 4.0 ns.
     - Setup and hold in shift mode in the whole sign-off, which reports the capture paths.
   * - S6
     - The divider clear at the reset release restarted the count in mid-period, so one clk_q_out period was 1,644 ps or 2,466 ps, and the PMA side of the chip saw a short cycle.
     - medium
     - The clear forces both divided clocks low and is held for 4 clk_f cycles, so clk_q rising edges stay at least 4 clk_f cycles apart and clk_h rising edges at least 2.
     - +test=resets (divider phase and release edge over 20 rst_n pulses). Every run checks that clk_q_out rises at least 4 and clk_h_out at least 2 clk_f cycles after its previous rise, the gate-level runs from random starts included.

       Planted fault: tests/cases/fault_S6_divider_restart.patch fails bench (+test=resets). It also removes the pulse guard of G1, which would otherwise hide the short period.
   * - C1
     - With the result written at the end of the link's slot, a syn_load in the last cycle before the slot missed that slot and waited a whole rotation, 14 x LINKS + 15 cycles in all. The result then arrived in the cycle in which pair 0 of the read-back reached chien_forney, one cycle too late.
     - high
     - A syn_load in the cycle before the link's slot is bypassed into the first iteration, and the result is written at the end of the slot. The worst phase is then a syn_load in the slot's first cycle, with the result 14 x LINKS + 14 cycles after syn_load, one cycle before pair 0 reaches chien_forney.
     - Every bench run that decodes (rx_latency_cycles 70 in every run). make decode-test over every slot phase.

       Planted fault: tests/cases/fault_C1_no_slot_bypass.patch fails make decode-verilator, the Verilator half of make decode-test. The bench passes it, because at two links no syn_load falls in the cycle before its slot.
   * - C2
     - A bypassed syn_load starts the array in a cycle in which the link has no codeword pending yet. An array clock gate enabled from the pending flags alone stays closed in that slot, and the codeword gets no result.
     - low
     - The enable of the array's clock gate includes the incoming syn_load.
     - make decode-test over every slot phase.
   * - C3
     - In a four-state simulation from an unknown start, the divider clear at the first rst_n assertion is formed from an unknown reset history, so it cannot clear the phase register. The divided clocks stay unknown, and the outputs do not reach their reset values at that assertion.
     - low
     - None in the design, because the divider runs with a definite phase in silicon. The release clear sets the phase, and every register and output is known from then on. The specification and the interface state the rule for four-state simulation.
     - The four-state run (tb/xstate_tb.sv, make xstate), which checks the outputs from the release on and their reset values in a second assertion in mid-traffic.
   * - C4
     - At two links per block the chip needs six blocks for its twelve links, not four.
     - low
     - The integration notes give the block count for two and three links.
     - None, the integration notes state it.
   * - C5
     - The plan still described clock muxes after the divider and a fixed 110 ps offset of the clk_h and clk_q trees, which the clock gates no longer have.
     - low
     - The documents describe the divider clock gates, whose 30 to 40 ps at SS the tree builder balances, and test_mode holding the gates open in shift mode.
     - make clock-report, insertion and skew per clock and crossing skew per clock pair at SS and FF.
   * - G1
     - The first whole sign-off failed three checks. Synthesis merged the reset synchronizer's test-mode bypass into the divider's clear logic, so in functional mode rst_n reached the divider gates. From random starts a clear of one cycle let clk_q_out rise 3 clk_f cycles after the previous rise. The functional-mode scan port delays stood on the ideal clk_f edge instead of the mean arrival.
     - high
     - The bypass is its own cells (an AO22 and two inverters). The divider suppresses a clk_h pulse within 2 and a clk_q pulse within 4 clk_f cycles of the last one. The scan port delays count from the mean arrival, and hold repair aims 40 ps above its margin on the scan inputs.
     - The crossings, gate-level and port budget checks of the whole sign-off.

       Planted fault: tests/cases/fault_G1_merged_bypass.patch writes the bypass as a plain multiplexer again, and the resynthesized netlist fails crossings (reset/rst_n) as in the first whole sign-off. The other two causes have no entry of their own. The pulse guard goes in the S6 fault, and scan port delays on the ideal edge fail the sign-off sdc check (input_delay/func), which takes about 20 minutes on the final layout.

   * - H1
     - The lock-up latch is clocked from the leaf of the flip-flop that launched into it at placement. Once the chain is ordered again after the tree, another flip-flop ends the segment. Where its leaf is clocked earlier than the latch's, the latch is still open when the new bit arrives and passes it on in the same cycle, so a late-clocked first flip-flop of the next tree captures the wrong bit at speed. The zero-delay shift test cannot see this.
     - high
     - The order script moves the latch's clock pin to the leaf of the flip-flop that now ends the segment, so launch and latch share one leaf.
     - Shift-mode hold at FF through both latches in the whole sign-off (slack), make scan-shift on the final netlist, and the floorplan check, which requires the latch to be on the tree the chain leaves.

       Planted fault: tests/cases/bad_floorplan_no_lockup.tcl bypasses both latches, and the floorplan check fails chains (passes from clk_f to clk_h without a lock-up latch).
   * - H2
     - The placement's repair buffers some scan links. Ordering the chain again moves the scan inputs off those buffers, and a buffer that also drives functional loads would lose its scan branch only, while one left without loads would stay as a floating cell. Removing every buffer on a link would cut the functional loads that share it.
     - medium
     - Before the new order, each scan input and latch input is taken back to the net of the cell that launches into it, and only buffers left with no load are removed (62 on the release 1.1 layout). The later repairs buffer the new links where needed.
     - make scan-shift, the equivalence of the final netlist in the whole sign-off (equiv and rtl), and the structure check (no unread input or floating output).
   * - H3
     - A flip-flop made RVT launches about 30 ps later and needs about 8 ps more setup at SS. A path between two swapped flip-flops that had 40 ps of slack over its clock's worst path would become the new worst path and spend release 1.0's setup margin.
     - medium
     - A flip-flop swaps only where every path through it keeps its clock's worst slack of release 1.0 after both ends swap, with 20 ps more for the estimates: 75, 145 and 240 ps for clk_f, clk_h and clk_q. 8,301 of 9,057 scan flip-flops swap.
     - The worst setup slack per clock at SS in the whole sign-off against release 1.0 (runs/s06_signoff_record.rst).
   * - D1
     - The syndrome load of a link in the last cycle before its slot passes the holding register into the first iteration, and chien_forney reads the result registers directly, both in one clk_f cycle. At three links these routes run 60 to 100 um to the outer links. Transport registers added without a change of schedule would hand a codeword in that slot phase the previous codeword's locator.
     - high
     - The first placement measured the routes. They failed as single-cycle paths (clk_f -126.7 ps, every failing end a solver register reached from syn_load), so at three links and more the solver registers the syndromes at its input and the results at the far end, and SOLVER_WAIT is 14 x LINKS + 17 (59). The receive latency is 86 cycles, the buffer margin 32 clk_h cycles. Two links keep the direct paths.
     - runs/r21_derivative_paths.rst (placed clk_f -126.7 to -30.9 ps, routes and slack per link); make decode-test at three links over all 42 slot phases; the sign-off bench at three links, which checks rx_latency_cycles of 86 in every run; the planted fault C1 (no bypass) caught by the decode unit test at two and three links.
   * - D2
     - At three links the macro script placed link 1's stacks in the middle of the die, where the two-link layout has the solver, so the solver would wrap around them or sit by the notch corner, with 120 to 150 um from link 0's syndromes.
     - high
     - At three links the solver's cells get a region in the middle of the die on top of the south band, clear of the notch's inner corner. The stacks of links 0 and 1 are packed west of it, link 2's stand above the notch.
     - runs/r21_derivative_paths.rst (solver registers within x 99 to 145 um, routes to each link and their slack); the floorplan check at three links, which checks the solver region's box, cells and density and the stacks west of it.
   * - D3
     - Fixing the three-link paths in RTL that both levels share would reopen the released two-link block, which has 245 um^2 and 1.16 mW left under its cell area and power goals.
     - medium
     - Every change for three links sits behind LINKS > 2. The two-link netlist of the derivative's commits is proved equal to release 1.1's, register by register.
     - make release-equivalence (strict, register by register, against the netlist synthesized from the release commit 1dc9d7e): equivalent.
   * - D4
     - If the derivative's top holds the two-link top, every flattened name gains a prefix. The generated clocks, the scan exclusion of the divider and the region script's divider box and south band then find nothing. Only the clock definitions would fail the constraints check, and the rest would pass unnoticed.
     - medium
     - The derivative's top holds the two-link top as u_fec. The constraints find the divider's gates by a pattern that matches at either level, and the flow's scripts find every name below the prefix that leads to the divider's clk_h gate and stop when a lookup finds nothing: the hierarchy, each scan exclusion, the divider box, the south band units, the solver and the macros by link.
     - CI on both levels (constraints that match nothing fail the placed check and the early sign-off); the region script's member counts in runs/r21_derivative_paths.rst; the scan chain list of the derivative, which holds no divider or synchronizer flip-flop.
   * - F1
     - At three links the rows west of the solver's region hold 5,820 um^2 after the stacks of links 0 and 1, for 4,551 um^2 of the two links' north cells (0.78 against 0.35 for link 2). Columns sized from the unit areas send part of link 1 east of the region again (its transmit chain 172 um from its RS encoder) or move the region to the foot of link 1's column, which takes clk_f insertion to 397 ps at SS, adds 873 hold buffers and puts the cell area 104 um^2 over its goal. Region fences also keep the tree's buffers out, and the cells that serve several links need free rows.
     - low
     - None kept: the released floorplan is that of s10, with link 1's transmit chain east of the solver's region (90 ps of slack at placement on that route). The floorplan check has no column item.
     - runs/r25_link_columns.rst (tries A, B, B2 and C at placement, global route and, for C, the finished layout, the clock report and the hold-buffer report). Open.
   * - F2
     - The derivative's clk_f insertion is 334 ps at SS against 350 ps. Every sink is six to eight cells from the pin, and the tree builder pads the short branches up to the deepest, the divided clocks to the macros through four repeaters across the die. The tree builder's own settings (clock wire resistance, -max_skew 30) leave it or raise it.
     - low
     - None: the release keeps the tree of s10, and the chip balances its insertion from the clock report of the hand-off views. A trunk ahead of the tree, estimated at about 260 ps, is open.
     - make clock-segments and runs/r24_clock_insertion.rst; make clock-report in the whole sign-off and in make views.
   * - F3
     - The derivative's text of the solver gives a different two-link netlist, equal to release 1.1's register by register. Its layout keeps 65.0 ps on clk_h (96.8 in 1.1), 245.2 on clk_q (282.7) and 163.9 in shift setup (254.4): the tree stage's repair makes one clk_h chain RVT, the placer puts the roots of link 0's reset tree 25 um further north, and the repair buffers link 1's reset fan-out as a chain of small cells under a shift bound that it does not time.
     - low
     - None: release 1.1 stays the two-link release, and the two-link block of the current commit passes its whole sign-off with its goals.
     - runs/r23_two_link_margins.rst (synthesis variants and a cross build that gives s11's layout byte for byte); make release-equivalence; the two-link whole sign-off of the release 2.0 commit.
   * - F4
     - At three links the bench's twelve runs took 30 to 37 s of the 40 s that the sign-off allows them together (b01, at a load average of about 16). The design's evaluation and the simulator's scheduling take about 98% of the instructions of the long runs and the testbench about 2%, so a loaded machine can take the runs over the bound whatever the testbench does.
     - low
     - The associative array of sent words, which held about 330,000 entries in the offsets run, is replaced by an open-addressing table of the same answers: the offsets run allocates 24 MB instead of 41 MB, and the twelve runs take 3% less. At low load the twelve runs take 18 to 23 s. Shorter runs would need fewer cycles, which no run gives up. Open under load.
     - runs/b02_bench_time.rst (build and run times before and after at both link counts, the logs of all 24 runs identical but for the simulator's closing report); the bench check of the whole sign-off.
   * - E1
     - Release 2.0 sits 0.8 um^2 under its cell-area goal of 12,330 um^2. About 120 spare groups add 80 to 93 um^2, and three ICGx4 or one trunk BUFx24 use up the rest, so every change but the hold trim fails the goal when it is judged alone.
     - high
     - The held-register gates go first and drop their hold multiplexers. The area they free is measured at synthesis and on a layout, and the spares and the clock changes are sized to what is left. The four changes are judged together on the finished layout.
     - runs/r26_held_registers.rst (150.4 um^2 freed at synthesis, 148.25 um^2 on a layout); runs/r29_spare_cells.rst (120 groups, 110.2 um^2); the goals check of the recorded whole sign-off of release 2.1 (runs/s15_release_2_1.rst).
   * - E2
     - Spare scan flip-flops tied off stop the chain stitch (no functional clock), or, placed after it, fail the floorplan check's chain count. Spares in the south band and solver fences are pushed out by the placer or fail the region check's member item.
     - high
     - The spare flip-flop is a plain DFFHQNx1 with no scan pin, on a tie cell with the group's other inputs. Spares inside a fence join its group under names (spare_*) that the region item leaves to the spares item.
     - The flow through placement in CI with the spares; the floorplan check's spares item (every group complete, placed, tied and within its region), which fails on a damaged copy with a spare flip-flop taken out of south_link1 (tests/cases/bad_floorplan_spare_outside.tcl); runs/r29_spare_cells.rst.
   * - E3
     - Gating at every link count changes the two-link netlist. Its workload power falls about 1.5 mW, beyond the record check's 2% of 42.90 mW, and each gate enable that ORs in a reset adds a shift-mode endpoint and changes the recorded count of excepted endpoints, so the two-link sign-off from 2.1's commit would fail and re-recording would overwrite release 1.1's record.
     - high
     - The gates sit behind LINKS > 2, and the lock unit keeps its released block at two links, so the two-link netlist stays equal to 1.1's.
     - make release-equivalence on 2.1's commit (strict, register by register); the two-link whole sign-off with its goals and the record check against 1.1 (runs/s15_release_2_1.rst).
   * - E4
     - The trunk's balancing named only the link, solver and codeword-buffer gates. A gate on link 0's 140-bit solver holding register adds a gate and a leaf level behind branches that the tree builder leaves unbalanced, which put the group at 355 to 410 ps, and about 950 ungated clk_f flip-flops had no clk_f tap.
     - high
     - Every gate output goes to the tree builder, a held-register gate drives at most 32 flip-flops, and the aims are derived from the stage count. The trunk was built with its balancing step and set aside at the tree stage; with the tree builder's own tree the held-register gates' tree cells stood on the solver fence's edge, and a step after the tree places every tree cell whose loads lie in one fence among them.
     - runs/r27_clock_trunk.rst (derivation, four trunks at the tree stage, the step that is kept); make clock-report and make clock-segments at SS and FF on the release 2.1 layout (runs/s15_release_2_1.rst). The trunk's aims are missed and open.
   * - E5
     - The spare group named a 2-to-1 multiplexer, which the kit does not have.
     - low
     - AOI22 and OAI22 with the group's inverter stand in.
     - The spare list in the integration notes (doc/spare_groups_fec3.rst, written by make spare-list from the final DEF) against the kit's cells.
   * - E6
     - Easing the macro's hold arcs would relax the specification's 50 ps macro hold, and trimming the macro inputs to within 10 ps of their need leaves FF hold on about 600 pins resting on a typical-only view.
     - low
     - The hold arcs stay. The macro inputs keep 10 ps above the constraints in the repairs before routing, the ECO keeps every end at 9.8 ps, and their FF hold figures are marked as estimates. The excess of release 2.0 came from the repair padding each of the six pins of a shared net on its own; each shared net is now padded once, by its worst pin, ahead of the branch.
     - runs/r28_macro_hold.rst; make hold-report by endpoint class on the release 2.1 layout (runs/s15_release_2_1.rst).
   * - K1
     - The plan put the hold in control bit 2. The released configuration vector writes 0xFFFFFFFE and 0xA5A5A5A7 to control and reads back 0x2, 0x3 and 0x3, which would read 0x6, 0x7 and 0x7, and software for release 2.1, which may write ones into the ignored bits 31:2, would stop all counting on release 2.2.
     - high
     - The hold is a register of its own at 0x06, bit 0. Release 2.1 answers 0x06 with status 0x80 and no effect, so its software never sets the bit, and control keeps its rule. Only the expected response to the vector's read of 0x06 changes, in the patched copy, written by the patched model.
     - The twelve released runs and the hold run on the patched RTL (bench, coverage and mutants of adelboden_fec3_eco1) and on the final netlist (the twelve by the sign-off's gatesim, the hold run by hand on its gate-level build, runs/s18_release_2_2.rst); the regenerated vector differs from the released one in that one response.
   * - K2
     - Control bit 2's data is request bit 26, which release 2.1 never reads, so synthesis removed its register, and in the base layers only the next framer word's bit exists at the write edge.
     - high
     - With the register at 0x06, bit 0, the data is request bit 24, which control already takes. The mapping names the existing net of every input that the fix reads, per link.
     - eco/check_logic.py on the table before the layout; equiv against the resynthesized patched RTL and the hold run on the final netlist in the whole sign-off of adelboden_fec3_eco1 (runs/s18_release_2_2.rst).
   * - K3
     - A long net such as lock loss runs from the south band to the link's column on M5 to M7. An ECO route destroys and reroutes a changed net's whole wiring and moves its neighbours, so the frozen layers from V4 up would change although the fix routes on M1 to M4. The clock leaf that gains a pin is treated the same way.
     - high
     - Every cut and every branch is made on M4 or below. A net keeps its wiring out to the pins that stay and to a tap chosen near the pins it loses, a cut that would take anything from V4 up stops the step, and the changed nets are routed in a scratch layout where every other net is special wiring, then spliced back.
     - The frozen check of adelboden_fec3_eco1 with V4, M5, V5, M6, V6 and M7 held (0 changes), and nets_rerouted 147 against the 147 counted before the run (runs/r32_metal_fix_layout.rst, runs/s18_release_2_2.rst).
   * - K4
     - The plan said every new path is in clk_h. The event nets are clk_f to clk_h crossings timed in one clk_f period, into counters whose clear path was the block's worst clk_h path (83.8 ps at SS in release 2.1).
     - low
     - The enable gates are budgeted from release 2.1's slack at each cut point (at least 144.9 ps at SS) and placed first, in the groups nearest the counters.
     - make eco-paths on the layout (worst event path 61.4 ps at SS) and setup at SS in the sign-off of adelboden_fec3_eco1 (runs/r31_hold_mapping.rst, runs/s18_release_2_2.rst).
   * - K5
     - In scan capture the new flip-flops' value is not controlled, which makes the increment logic of all four counters of a link untestable, not only the gates that the flip-flops alone feed.
     - low
     - The test-mode net runs only in the south band, more than 50 um from every link's spares, so the hold term is not forced off, and the faults are counted.
     - eco/scan_cover.py: 5,244 stuck-at faults in 588 cells, an upper bound, in the specification and the integration notes (runs/r32_metal_fix_layout.rst).
   * - K6
     - A fault planted in the ECO script leaves the RTL unchanged, so it cannot fail the bench, which runs on the RTL.
     - low
     - The revision's faults name equiv or frozen: a base cell moved by three sites, and link 0's uncorrectable-codeword enable left on its tie, which the hold run exercises.
     - The faults check of adelboden_fec3_eco1 (K6_base_cell_moved fails frozen, K6_enable_on_tie fails equiv; runs/s18_release_2_2.rst).
   * - L1
     - The plan spent the 14 spare cycles of receive latency on pipeline stages. The locked bench fixes the latency at 8 + SOLVER_WAIT + 19 = 86 cycles, the decode test fixes the Chien and Forney lags (5 and 3) and SOLVER_WAIT 59, and the bench fixes the first transmit word 16 clk_q edges after release. A stage on clk_h or clk_q also costs 2 or 4 clk_f cycles, not one.
     - high
     - No added cycle. Paths close by retiming across existing registers, precomputing from registered values, restructuring, cell choice and placement, and a path that cannot close without a cycle is listed with its figure. The re-timing of release 2.1's database found six clk_f endpoints short by at most 6.5 ps, so the grade changes no RTL and closed by synthesis at the new clock and an LVT clock tree.
     - runs/r33_wall.rst and runs/r34_grade_layouts.rst; the locked bench at three links on the grade's sources and netlists (bench and gatesim of adelboden_fec3_25g) and make decode-test LEVEL=adelboden_fec3_25g (runs/s21_release_3_0.rst).
   * - L2
     - The plan listed thirteen design runs, so that gate-level simulation covers the hold run, but a design bench has twelve runs at most and the design check would fail.
     - medium
     - The hold run stays an extra bench, and make hold-run runs it on the synthesized and final netlists of release 2.2 and of release 3.0.
     - make hold-run LEVEL=adelboden_fec3_eco1 and LEVEL=adelboden_fec3_25g, and the design check of adelboden_fec3_25g (runs/s21_release_3_0.rst).
   * - L3
     - Putting the counter hold into rtl/link_registers.v behind a parameter changes the lines that 2.2's patch removes and keeps, and the patch step refuses fuzz, so 2.2's patched copy, its finish and the faults built through it would stop.
     - medium
     - rtl/link_registers.v and the patches in eco/ stay byte for byte. The grade builds from 2.2's patched copy (flow/grade.mk).
     - From the release 3.0 commit, 2.2's final DEF digest equals s18's and its release run passes (runs/s21_release_3_0.rst).
   * - L4
     - A parameter that only the 25G top sets never reaches the decode test, which instantiates the solver and a Chien unit directly, so a restructured 25G solver would never be driven through the 42 slot phases, and the C1 fault would still be caught in the 2.1 text.
     - medium
     - A 25G structure would be selected by a define set in the grade's design file and in the project's unit-test targets, with an RTL fault planted in its branch. The grade changes no RTL (L1), so there is no such define, and the decode test and C1 act on the one text that both grades build.
     - make decode-test LEVEL=adelboden_fec3_25g and the faults check of adelboden_fec3_25g with C1 caught (runs/s21_release_3_0.rst).
   * - L5
     - The modes of adelboden_fec3 sat in the setup file that the 25G configuration would include, with the 822 ps constraints, and an included file cannot be overridden, so the 25G level would be timed at 822 ps, which its 0.7758 ns limit fails.
     - low
     - Each level's configuration names its own modes, and the shared setup holds only macros, scan, crossings and port budgets. The grade reads constraints/25g/func.sdc at 775.8 ps.
     - The sdc check of the 25G sign-off, and the planted fault L5_period_822 (the grade's constraints at 822 ps fail sdc; runs/s21_release_3_0.rst).
   * - L6
     - The locked bench advances clk_f by half the period at 1 ps resolution and counts cycles by dividing time by the period. At 775.8 ps the half period rounds to 388 ps, so from cycle 1,939 the count runs one ahead, and the workload failed on the first 25G netlist at cycle 1,942.
     - medium
     - The grade's bench is release 2.2's patched bench with a time precision of 100 fs (grade/tb_25g.patch on the level's own copy), which keeps the 387.9 ps half period. The locked bench and release 2.2's patch stay as they are.
     - The bench, gatesim and power checks of adelboden_fec3_25g at 775.8 ps (runs/r35_grade_verification.rst, runs/s21_release_3_0.rst).
   * - V1
     - Syndromes with S_7 alone (also S_8, S_9 or S_10 alone, or S_0 with one of them) give register length 8 and Lambda = 1 + x^8. The solver marked the length by zeroing Lambda_0, which left Lambda all zero, and chien_forney took an all-zero Lambda for a result in reset of degree 0: the codeword was counted nowhere, and four of them in a row kept the lock.
     - high
     - The solver passes the register length L beside Lambda and Omega, 0 in reset, so a length above 7 differs from the reset value. It still zeroes Lambda_0, which gives no roots, and chien_forney calls such a codeword uncorrectable from L.
     - make decode-test, cases 62 to 68 from the reference model, which fail on the previous RTL (runs/r36_verdict_layouts.rst).
   * - V2
     - With S_0 alone the register length is 1 and Lambda = 1 (degree 0), and one error at c_374 with S_0 disturbed gives length 2 and a Lambda of degree 1 with its root. The verdict compared the root count with the degree, so the first was correctable with no count and the second counted as one corrected symbol, though neither has a codeword within 7 symbols.
     - high
     - L is read from the step counter, which ends at 14 - 2L, and chien_forney compares it with the degree of Lambda. A codeword is correctable only when deg Lambda = L <= 7 and the root count equals L. Delivery is unchanged.
     - make decode-test, cases 69 to 87, and the reference model's tests of the rule and of a lock loss after four such codewords (runs/r36_verdict_layouts.rst).

The same checks found these parts of the plan sound: the rates in every
domain (80 words, 514 symbols and 66 PMA words per 264 clk_f cycles),
hyperframe starts moving by 16 blocks within the codeword from one
hyperframe to the next, the buffer ring bound, the solver slot throughput
and result hand-over, the latency schedule (70 cycles at two links, 84 at
three, 98 at four), the solver iteration in LVT (about 540 ps at SS with
derate, against 797 ps, while it does not close in RVT), the single-cycle
crossings, the port budgets, the pin pitch on every edge for two to four
links, the IR drop with pins on the M6 straps, and the scan chain balance.

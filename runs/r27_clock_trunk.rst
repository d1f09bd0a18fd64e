r27: a clock trunk for the derivative
=====================================

The clock trunk that r24 suggests was built ahead of the tree builder for adelboden_fec3 and judged at the
tree stage. None of the tries came below release 2.0's tree, so the flow keeps the tree builder's own tree.
The trunk script, its balancing step and a make target that builds both on the placed database and reports
the insertion per clock before and after balancing are kept as ``runs/r27_clock_trunk.patch`` (apply to commit
1deabbe, then ``make clock-trunk-trial LEVEL=adelboden_fec3``, about two minutes at 5 threads). With the
held-register gates of r26 in the netlist, the tree builder's own tree put the latest clk_f sinks at 345.7 ps;
a step after the tree that moves the builder's cells into the fences of their loads is kept instead (section
What the flow keeps).

Every try started from release 2.0's placement database. The placement was rerun once at 5 threads with
unchanged inputs and came out different (worst clk_f setup at placement -78.7 ps against -56.9 ps), so it
was set aside and release 2.0's database restored.

Figures at the tree stage are nominal arrivals at SS without derates on placement parasitics, as the trial
target reports them. Release 2.0's tree was measured the same way on its 4_cts database.

Derivation and aims
-------------------

The plan's trunk puts a root buffer at the clk_f pin, clk_f taps behind it, and clk_h and clk_q taps behind
the divider's gates. The link, solver and codeword-buffer gates hang on the taps, and the tree builder builds
the trees below the gates and below a register tap for the registers that stay ungated. Counted in cells from
the pin's driving cell to a sink, the deepest paths were expected to be:

.. list-table::
   :header-rows: 1

   * - path
     - cells ahead of the builder's tree
     - levels of the builder (leaves of at most 32)
     - cells
   * - clk_f behind a link gate (2,232 sinks, 70 leaves)
     - root, clk_f tap, link gate
     - 3
     - 6
   * - clk_h behind a link gate (1,047 sinks, 33 leaves)
     - divider gate, clk_h tap, link gate
     - 3
     - 6
   * - clk_q behind a link gate (160 sinks, 5 leaves)
     - divider gate, clk_q tap, link gate
     - 2
     - 5
   * - macro clock pin
     - divider gate, clk_h tap, codeword-buffer gate
     - 0 or 1
     - 3 or 4

Six cells against six to eight in s10 (r24). At 34 to 41 ps a cell on s10's latest paths, about 50 ps of
wire and 16 ps at the pin, six cells give about 290 ps at SS. The aims were therefore clk_f at most about
300 ps, clk_h below 326 ps and clk_q below 321 ps (s10's latest sinks), skew at most 45 ps per clock, crossing
skew at most 50 ps and clock slew at most 60 ps at TT.

The first try showed that a divider gate, even sized to ICGx8DC, cannot drive taps across the die (118 to
300 ps of slew at the taps), so each divider gate drives a root buffer of its own. That makes the divided clocks seven cells
deep behind a link gate, one more than clk_f. Macros stand behind a register tap, the builder's levels, their
codeword-buffer gate and one buffer that the builder puts on every gate output with a single pin (42 to 43
ps), eight to nine cells in all.

The trunk as built
------------------

``flow/clock_trunk.tcl`` runs as the hook ahead of the tree builder. It finds the divider's gates as the gates
whose outputs the constraints define as generated clocks, and every other gate by its master (ICG). A gate that
feeds another gate or more than 32 sinks stands on the trunk; one with at most 32 sinks and no gate below it
is a leaf gate. It then builds:

* a BUFx24 root beside the clk_f pin, clear of the divider box and the south band, for every clk_f load but
  the divider's gates, which stay on the pin's net;
* a BUFx24 root beside each divider gate;
* one BUFx24 tap for each clock and sixth of the die (west, middle and east third, south and north half),
  half way from its root to its loads;
* the trunk gates at the middle of their sinks, and a copy of a trunk gate in every sixth that holds 64 of
  its sinks or more (13 copies);
* one BUFx16f register tap for each clock and sixth, among its registers, for the ungated registers and the
  leaf gates.

Region members stay in their regions, and every other trunk cell keeps clear of the regions and the notch.
The trunk nets are marked as clock nets. The gate outputs and the register-tap nets go to the tree builder
with ``-clk_nets`` (69 nets), and the tap nets do not. The trunk holds 26 buffers.

``flow/clock_balance.tcl`` runs after the tree. It finds the root of every builder tree (every gate but the
divider's, and every register tap) and the sinks of each down to the next gate. Each leaf gate is moved to
the net ahead of its leaf buffer, so that it stands where a leaf buffer would. The level is the latest sink
of the trees that are not leaf gates, and every tree whose latest sink is earlier gets delay cells (BUFx2,
BUFx4f) at its root's clock pin, one a round, with the trees above it settled first. It prints a table of
the roots before and after.

Tries
-----

.. list-table:: Insertion at the tree stage, SS, ps (min / max / skew)
   :header-rows: 1

   * - tree
     - clk_f
     - clk_h
     - clk_q
     - tree cells, um2
   * - release 2.0 (s12's 4_cts)
     - 303.1 / 347.3 / 44.2
     - 313.2 / 347.0 / 33.8
     - 314.2 / 339.0 / 24.8
     - 650, 154.4
   * - try 1: taps at the thirds, gates beside them
     - 199.6 / 487.1 / 287.5
     - 363.4 / 478.6 / 115.1
     - 297.0 / 365.3 / 68.4
     - 692, 176.1
   * - try 2: taps half way, gates at their sinks, divider roots
     - 147.3 / 380.3 / 233.0
     - 289.2 / 444.5 / 155.2
     - 233.7 / 268.3 / 34.6
     - 697, 176.5
   * - try 3: gate copies by sixth, as built
     - 150.3 / 309.3 / 159.0
     - 216.9 / 415.8 / 198.9
     - 234.7 / 265.7 / 31.0
     - 755, 196.8
   * - try 3, balanced (143 delay cells, 36 gates moved)
     - 295.3 / 359.0 / 63.7
     - 331.0 / 400.0 / 69.0
     - 325.3 / 357.0 / 31.7
     - 898, 210.1
   * - try 4: taps at their loads, balanced
     - 310.5 / 396.0 / 85.5
     - 367.6 / 457.8 / 90.1
     - 351.8 / 393.1 / 41.2
     - 915, 211.2

Try 1 placed the taps at the middle of each third with the gates beside them, and the divider's gates drove
their taps directly. A single gate then drives the tree of a whole link, and link 1's clk_f sinks reach from
x = 43 to 207 um, so the builder put four levels below its gate (227 to 250 ps). The trunk nets were priced
as signal wires.

Try 2 put each tap half way to its loads and each gate at the middle of its sinks, gave the divider gates
root buffers and marked the trunk nets as clock nets. On an intermediate database of this try, the marking
alone took the arrival at the west clk_h tap from 176.5 to 157.9 ps and its slew from 121 to 64 ps. clk_f
still reached 380.3 ps through link 1's gate.

Try 3 copied each link gate into the sixths of the die that hold its sinks, which took clk_f to 309.3 ps
before balancing. clk_h stayed late. Link 0's clk_h gate gets its clock at 195 ps, through the divider gate,
its root and a tap whose input sees 119 ps of slew after a run of about 100 um, and the macros come last
behind a register tap, the leaf levels, their gate and the builder's buffer on its single pin (try 3 as
built, ps)::

    clk_trunk_clk_h_root                    BUFx24   156.0, 32.9   in  66.5  out  96.2  slew  20.2
    clk_trunk_clk_h_west_north              BUFx24    92.6, 68.6   in 131.8  out 179.5  slew 119.2
    u_fec.gen_link[0].u_gate_h.u_icg        ICGx4     28.7, 91.5   in 195.4  out 226.7  slew  56.6

Balancing then lifts every early tree to the level of 377.3 ps (with derates) with 143 delay cells and leaves
64 to 69 ps of skew, most of it in the 36 codeword-buffer gates, which stay up to 43 ps above the level after
one move. Copies in groups of at most 256 sinks (67 copies) gave the same insertion and needed 440 delay cells,
and giving the tap nets to the builder as well made clk_h later (431.6 ps before balancing).

Try 4 moved each tap to the middle of its loads, so that the root drives the long run. The runs from the roots
got slower than the taps they replace, and every clock came later.

Try 3 was also built by the flow itself (``make cts`` with the trunk as the hook ahead of the tree and the
balancing step at the top of ``flow/cts_repair.tcl``, both since taken out again). That version of the step
shared one delay cell among the roots on a tap, where the cell drives the tap's long wires and gives far more
than a cell on a single pin; the committed step places a cell at each root. Against release 2.0's tree stage:

.. list-table:: The flow's tree stage (4_cts)
   :header-rows: 1

   * - figure
     - release 2.0
     - try 3 in the flow
   * - insertion clk_f / clk_h / clk_q, max at SS (ps)
     - 347.3 / 347.0 / 339.0
     - 418.7 / 419.6 / 354.3
   * - skew clk_f / clk_h / clk_q (ps)
     - 44.2 / 33.8 / 24.8
     - 95.9 / 86.1 / 32.7
   * - setup func SS, clk_f / clk_h / clk_q (ps)
     - 19.4 / 57.6 / 215.2
     - 26.8 / 17.1 / 135.4
   * - hold func FF, clk_f / clk_h / clk_q (ps)
     - 3.4 / 4.9 / 6.9
     - 3.5 / 0.7 / 4.0
   * - buffers of setup repair, hold buffers
     - 880, 1,013
     - 1,499, 1,443

What limits the trunk
---------------------

The trunk saves no stage where it counts. The divided clocks need the divider gate and a root buffer before
any tap, where clk_f needs one root, and every unrepeated run of about 100 um from a root to its taps costs
28 to 37 ps at the tree stage, about as much as the repeater that it replaces. Below the gates the builder spends about 50
ps a level on trees of 500 to 2,000 sinks. The macros add the builder's buffer on every codeword-buffer gate.
Balancing then pads the early trees up to the latest, which costs delay cells and area. Try 3 balanced holds
248 more tree cells and 13 gate copies, about 60 um2 more than release 2.0's tree, against 0.8 um2 left under
the cell-area goal.

Two changes were not tried: feeding the codeword-buffer gates from the taps with no buffer behind them, and
repeaters on the clk_h runs in place of the half-way taps.

With the held-register gates
----------------------------

The netlist of r26 adds 57 held-register gates, 45 of them on clk_f in the solver's region and in each link's
syndrome unit and lock. Three more trees were built with them, all at 8 threads but the first, and judged on
the finished layout with ``make clock-report clock-segments`` at SS:

.. list-table::
   :header-rows: 1

   * - tree
     - clk_f / clk_h / clk_q, min to max (ps)
     - outcome
   * - 5: the tree builder's own tree (r26's layout, 5 threads)
     - 293.0-345.7 / 297.9-338.4 / 303.6-328.5
     - the latest clk_f sinks are the solver's holding registers behind their gates: the leaf buffers above and
       below each gate stand on the solver fence's east edge, 26 to 29 um from the gate and its registers
   * - 6: every gate output but those of the held-register gates given to the builder (``-clk_nets``), so that
       those gates drive their registers with no buffer
     - at the tree stage the registers of clk_f lie 335.7 ps apart and those of clk_h 277.5 ps
     - set aside at the tree stage: each listed net is a tree of its own and no tree waits for another, as in the
       trunk's tries
   * - 7: tree cells moved into the fences of their loads, and the gates on macro clock pins drive their pins
       themselves as ICGx8DC, without the builder's buffer
     - 285.3-324.1 / 277.7-347.4 / 298.1-326.0
     - set aside: the larger gate's clock pin loads the BUFx2 leaves above it (93 ps), and the gate gives 148 ps
       of slew at SS on the macro pin
   * - 8: tree cells moved into the fences of their loads (kept, ``flow/clock_fences.tcl``)
     - 287.7-326.4 / 281.6-322.3 / 298.9-326.3
     - kept; the release 2.1 layout (s15)

The builder's cells join no placement group, so legalizing put every cell whose loads lie in a fence on the
fence's edge. After the tree, and ahead of the repairs, each tree cell whose loads all lie in one fence joins
that fence's group and is placed at the middle of its loads (254 cells in the release layout); detailed
placement then legalizes them inside the fence. Against release 2.0 (s12) and r24's table, at SS and FF without
derates:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (s12)
     - release 2.1 (s15)
   * - clk_f insertion min to max, skew, SS (ps)
     - 288.0-333.7, 45.7
     - 287.7-326.4, 38.7
   * - clk_h insertion, skew, SS (ps)
     - 290.1-326.0, 35.9
     - 281.6-322.3, 40.8
   * - clk_q insertion, skew, SS (ps)
     - 304.6-321.2, 16.6
     - 298.9-326.3, 27.4
   * - worst crossing skew, SS (ps)
     - 46.2 (clk_h to clk_f)
     - 48.5 (clk_f to clk_h)
   * - clk_f / clk_h / clk_q insertion max, skew, FF (ps)
     - 186.5 / 186.1 / 176.1, 37.1 / 25.2 / 17.7
     - 182.2 / 182.1 / 182.2, 33.9 / 23.5 / 28.5
   * - worst crossing skew, FF (ps)
     - 33.6
     - 25.4
   * - stages of the latest path, clk_f / clk_h / clk_q
     - 7 / 8 / 8
     - 8 / 8 / 8
   * - tree leaves, sinks each mean / max
     - 553, 25.9 / 32
     - 630, 22.7 / 33

The latest clk_f sink is now a register of link 2's syndrome value behind its held-register gate, which stands
below a leaf buffer (8 stages, 326.4 ps); the latest clk_h sink is a macro of link 0, as in release 2.0 (8
stages, 322.3 ps), and the latest clk_q sink a register of link 0's receive gearbox (326.3 ps). The chip gains 7
ps of clk_f margin (23.6 ps under 350), not the 50 ps that the trunk's aim of about 300 ps would give. The
trunk's aims (clk_f about 300 ps, clk_h and clk_q below 326 and 321 ps, skew at most 45 ps, crossing skew at
most 50 ps) are met for clk_h, the skews and the crossings, and missed for clk_f (326.4) and clk_q (326.3).

Checks and what was not run
---------------------------

The trunk script stops when a lookup fails. Run on release 2.0's placement with constraints that lack the
generated clocks, it stopped as expected::

    Error: clock_trunk_trial.tcl, 23 clock trunk: 0 gates make generated clocks, the divider has two

No try looked right at the tree stage, so none was routed. The finished-layout reports (``make clock-report
clock-segments`` at SS and FF, ``make hold-report``) and the sign-off's slack, electrical and clocks checks were
not run on a trunk, and the final hold buffers (1,327 in s12) and clock power (8.03 mW at TT in s10) have no
figure after. Crossing skew and clock slew at TT were not measured at the tree stage. The layer rule for the
trunk nets (``MIN_CLK_ROUTING_LAYER`` = M6) was set for the flow run but never reached global routing.

The netlist has no held-register gates yet, so the move of a leaf gate was exercised only on the 36
codeword-buffer gates, and the handling of gates behind gates only on the code path that finds them. The gate
copies add clock gates to the layout netlist that the RTL does not have, and no equivalence check was run on
them. The release's insertion is unchanged, so nothing goes to the chip's clock unit.

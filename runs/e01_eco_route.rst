e01: metal-only change from a connection table
==============================================

``make eco-layout`` applies a connection table to release 2.1's routed layout and routes the change on M1 to M4
alone. Every other wire, via and shape, every cell and the fill stay exactly as they are. The base is the
release results folder (``ECO_BASE``), the table is ``ECO_TABLE`` and the output is the flow variant
``eco1`` (``ECO_OUT``, by default ``build/adelboden_fec3/flow/results/asap7/adelboden_fec3/eco1``). The step
writes the patched DEF (``6_eco.def``), reads it into ``6_1_fill.odb`` with the flow's technology, cell and
macro LEFs, copies the release's ``6_1_fill.sdc`` and then runs the flow's own ``do-6_report`` and ``do-gds`` on
the variant. ``eco_report.txt`` and the resolved table (``connections_resolved.tsv``) lie beside the results.

Table
-----

Each row moves one pin of an existing instance onto the named net. The columns are tab separated.

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - link, function
     - the link and a free label, carried into the report
   * - instance, pin
     - a pin of an existing instance (a spare input or output, or a base cell's input)
   * - net
     - an existing net of the DEF, or a new net whose name starts with ``eco_``
   * - tap
     - ``-`` for a new net; for an existing net ``auto`` or ``LAYER X Y`` (DEF units, M1 to M4)

A new net is routed whole and must have one driver. An existing net that gains pins keeps all its wiring and
gets one branch from its tap. All rows that join one net name the same tap. ``auto`` takes the point of the
net's M2 to M4 wires nearest to the new pins, on the tracks of the crossing layer, and the resolved table
records it. A net that loses pins keeps its wiring except the pieces that no longer lead to one of its remaining
pins. Wires are cut where other pieces of the net meet them, and the dead ends are cut off until none is left.
Where a cut leaves a via landing with no wire on its layer, a stub of the cut wire stays, long enough for the
layer's minimum area (19 nm on M2). The step stops on a pruned piece on V4 or above, on a piece left touching a
moved pin, and on pins that the pruning would separate.

Method
------

The router runs in a scratch layout written from the DEF, because the router moves neighbours and clock trunks
of a routed database even where their wires are fixed. In the scratch layout every held net is a special net
whose wires and patches are rectangles and whose vias are kept as they are, so the router sees them only as
obstacles. The new nets and the nets that gain pins are the only routed nets.

A net that gains pins is connected at its tap by a temporary port on the same net: a square of the layer's
width at the tap point, on the tap's layer. The net's old wiring is a special wire of the same net, so the
branch may land on it, and the router then joins the port to the new pins alone. The old pins are left off the
net in the scratch layout, as the router would otherwise wire them again (with them on the net as special
connections, the router found no access point on some of them and stopped). Where the old wiring lands on one
of those pins, it loses the pin's layer and the cut above it in the scratch layout, because that metal would
read as a short to a pin of no net. Taps keep off those landings. The routed nets' wires are then spliced into
the base DEF, the branches after the net's old wiring, and the temporary ports are dropped.

The result is checked three ways. The router's count of violations at the end of detailed routing must be 0,
leaving out those between a branch net and its own old pins at their landings, which exist only in the scratch
layout. A rule check of the patched layout, where those pins are connected again, covers the area of each
routed net, of each pruned net and of each such landing (1 um around), and must find no more than the same
check of the base. The final DEF written by the flow is compared with the
release's layer by layer. Every shape from V4 up, every cell, placement and fill cell, and every net outside
the table must be identical, and every changed net must be whole, with all its pins joined by its metal.

Smoke table
-----------

``tests/cases/eco_route_smoke.tsv`` uses the spare group ``spare_north_link0_13`` in link 0's column and changes
no base logic. The NAND2's inputs join ``_017753_`` (tap ``auto``) and ``_016388_``, a net with wiring on M5 to
M7, at an explicit tap on its M4 wire. The NAND2's output drives the INV on the new net ``eco_smoke_nand``, the
INV's output drives the spare flip-flop's D on ``eco_smoke_inv``, and the flip-flop's CLK joins
``clknet_leaf_42__015098_``, the nearest clk_h leaf of link 0 (under ``u_fec.gen_link[0].u_gate_h``), at an
``auto`` tap. ``tests/cases/eco_route_buffer.tsv`` puts the group's spare BUFx2 into ``_016388_`` ahead of the
base pin ``_103879_/B1``, which keeps the function and exercises a base pin that changes net and a net that
loses and gains pins. ``tests/cases/eco_route_north_link0_chains.tsv``, written by ``eco/chain_table.py``,
chains the NAND2, INV and flip-flop of each of north_link0's 17 groups in the same way as the smoke table, with
the NAND2's inputs on the two nearest free nets and each CLK on the nearest clk_h leaf of link 0.

Run e01 ran ``make eco-layout LEVEL=adelboden_fec3`` on each table with ``ECO_BASE`` at release 2.1's results
(commit 17d8a7a, four threads), and ``make eco-layout-checks``.

.. list-table::
   :header-rows: 1

   * - figure (run e01)
     - smoke table
     - buffer table
     - chain table
   * - rows
     - 7
     - 3
     - 119
   * - nets created
     - 2
     - 1
     - 34
   * - nets given a branch from a tap
     - 3 (taps M3, M4, M3)
     - 1 (tap M4)
     - 46
   * - nets that only lose pins
     - 1 (the group's tie net)
     - 1
     - 17
   * - nets changed (wiring or connections differ)
     - 6
     - 3
     - 97
   * - pruned wire (M2, M3, M4)
     - 1.331, 0.234, 0 um
     - 0.090, 0.051, 4.896 um
     - 11.7, 3.1, 0 um
   * - new wire (M2, M3, M4)
     - 0.252, 0.552, 1.440 um
     - 0.108, 2.745, 8.784 um
     - 5.3, 67.0, 88.1 um
   * - router violations (and those at old pins' landings)
     - 0 (0)
     - 0 (0)
     - 0 (28)
   * - rule check around the change (patched, base)
     - 0, 0 in 12 areas
     - 0, 0 in 8 areas
     - 0, 0 in 149 areas
   * - shapes that differ on V4 and up
     - 0
     - 0
     - 0
   * - cells, fill and pins that differ
     - 0
     - 0
     - 0
   * - time of the whole step, report and GDS included
     - 65 s
     - 59 s
     - 110 s

The smoke table's layer comparison (shapes of the final DEF against the release's):

.. code-block:: text

   layer  base    final   gone  new  nets
   M1       3414    3414     0    0     0
   V1     288506  288508     5    7     6
   M2     365038  365040     8   10     6
   V2     342088  342091     4    7     6
   M3     291352  291356     1    5     5
   V3     108008  108011     0    3     2
   M4      97998   97999     0    1     1
   V4      51114   51114     0    0     0
   M5      44075   44075     0    0     0
   V5      16003   16003     0    0     0
   M6      12549   12549     0    0     0
   V6       7353    7353     0    0     0
   M7       4267    4267     0    0     0

The sign-off's routing check (``--only routing,antenna``, from a configuration outside the repository with
files.def and files.gds at the step's output) passed all five items on the smoke table's layout: 0 of 83,080
signal nets open, 0 violations, 0 shorts, none outside the die, none above M7 (270 s). It passed the same five items on the chain table's layout (0 of 83,112 signal
nets open, 264 s). The antenna
check is not applicable, as the kit has no antenna rules. The final DEF of the smoke table was the same, byte for
byte, in the run that the sign-off checked and in run e01.

All rows that join one net share its tap, so the six flip-flops of the chain table that join
``clknet_leaf_34__015098_`` from six groups hang on one branch of 84.4 um. The eleven leaves that gain one
flip-flop each get branches of 0.14 to 6.84 um.

``make eco-layout-checks`` stopped with its own message on each bad input: an unknown pin
(``tests/cases/eco_route_bad_pin.tsv``), a row whose pruning would remove the VIA45 of ``_016388_``
(``tests/cases/eco_route_bad_prune.tsv``), a final DEF with one held M5 wire moved
(``tests/cases/eco_route_bad_final.sed``), one with ``eco_smoke_nand`` left open
(``tests/cases/eco_route_bad_open.sed``) and one with a new wire across the group's neighbours
(``tests/cases/eco_route_bad_short.sed``, 21 violations in the rule check, counted once more where areas
overlap), whose report also fails when given as the router's.

Faults found on the way
-----------------------

With the old pins of a branch net simply left off the net, the router read every held via on them as a short
and ended with 127 violations on the smoke table. Keeping only the upper metal of those vias cleared it there.
The chain table then showed the same at M4 wires that land on the macros' pins (36 violations), and at a tap
that ``auto`` had put on such a landing: the landing's trim now goes by layer, and taps keep off landings. The
28 violations left there lie on the landings of macro pins, and the rule check on the patched layout finds
none in those areas. An ``auto`` tap also failed on a net whose wires all lay away from the new pin, as the
point was snapped before it was moved onto the wire.

Pruning whole wires left the tie net's M2 wire out to the moved INV input, and the router reported an
end-of-line and a corner spacing violation at its end. Cutting wires at the points where other pieces meet them
then left a lone via landing on M2 (a minimum-area violation), which the stub cures.

Not covered
-----------

Timing and the frozen check of the sign-off were not run on the variants. The tap port is a single square, so a
tap in a crowded spot may leave the router no way in; the router's count and the open-net check would show it.
A net takes one tap, whatever the spread of its new pins. The router's count at old pins' landings rests on the
rule check of the patched layout in those areas, not on the router.
A pruned net's new line ends are checked by the rule check around the change but not repaired. Ports on a
changed net must be placed north, as all of release 2.1's are.

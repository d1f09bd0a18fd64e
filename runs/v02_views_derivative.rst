v02: hand-off views of the derivative
=====================================

``make views LEVEL=adelboden_fec3`` was run on the s10 layout of commit ee2f4de, in the clean clone of s10.

The first run failed after the SPEF and both SDC files were written::

   [ERROR STA-1640] cannot read .../build/adelboden_fec3/views/adelboden_fec.spef: No such file or directory
   Error: write_views.tcl, 36 STA-1640

flow/write_views.tcl named its LEF, netlist, SPEF and models ``adelboden_fec`` whatever the level, and had
already written the derivative's abstract and netlist under the two-link names. It now takes the name of the
layout's top cell (commit 1b2fc39), so that the two-link views keep their names and the derivative's are named
``adelboden_fec3``. The second run passed in about 6 minutes.

Views
-----

The folder holds ``adelboden_fec3.gds``, ``.lef``, ``.v``, ``.spef``, ``adelboden_fec3_slow.lib`` and
``_fast.lib`` (each written in a session of its own corner), ``func.sdc``, ``shift.sdc``, the clock report at
SS and FF, and the reset and relock report of the RTL and the netlist.

The views alone, timed at both corners in both modes, against s10:

======  ======  ======  ========  ==========
mode    corner  check   views ps  sign-off ps
======  ======  ======  ========  ==========
func    SS      setup   24.0      24.0
func    SS      hold    17.2      17.2
func    FF      setup   226.3     226.3
func    FF      hold    9.6       9.6
shift   SS      setup   209.3     209.3
shift   SS      hold    17.2      17.2
shift   FF      setup   563.6     563.6
shift   FF      hold    9.6       9.6
======  ======  ======  ========  ==========

Every figure agrees within 0.05 ps, so ``view timing: 0 failures, tolerance 2.0 ps``.

The LEF is 248.4 x 124.2 um with the notch at x 161.46 to 248.4 um and y 0 to 49.68 um, free on every layer.
It has 442 pins on the north edge and 481 on the south edge on M5, 39 on the notch's west face on M4, and the
two supply pins on M6. Arcs of the forwarded clocks at 20 ps input slew and 5 fF (rise, fall):

====================  ====================  ====================
arc from clk_f        SS, min to max (ps)   FF, min to max (ps)
====================  ====================  ====================
clk_h_out             288.9 to 322.9        165.6 to 182.0
clk_q_out             220.9 to 243.4        119.7 to 131.1
====================  ====================  ====================

clk_q_out leaves about 70 ps ahead of clk_h_out at SS. The chip's constraints must take each forwarded clock
from its own arc, as at two links.

The relock report has 100 rows (20 rst_n, 20 rst_link_n of each of the three links, 20 relocks), every one with
the same divider phases and a latency of 86 clk_f cycles, on the RTL and on the netlist of the final database.
The two tables are identical but for the simulation time.

Not done
--------

The integration notes still describe the two-link block, and the derivative is not released. The views of the
two-link block were not written again, since its release views come from release 1.1.

b02: time of the bench's twelve runs
====================================

The sign-off builds the bench (``tb/adelboden_fec_tb.sv`` with the RTL and ``tb/models``) with Verilator
(``--binary --timing``, C++ at ``-O1``) and starts the twelve runs of the design JSON side by side, one process
each. Its figure ``rtl_simulation_s`` adds up the CPU seconds of the runs, and the design JSON allows 40 s for
the twelve together at either link count. At three links b01 recorded 37.3 s at a load average of about 16.

Every figure below comes from ``signoff run signoff/adelboden_fec3.toml --only bench`` (three links) or
``signoff run signoff/adelboden_fec.toml --only bench`` (two links), three runs before the change and two after
it at three links, two of each at two links. The load average is the one-minute value at the start and end of
each sign-off run.

Where the time goes
-------------------

=====================  ====================  ====================  ====================  ====================
three links            before 1              before 2              before 3              after 1, after 2
=====================  ====================  ====================  ====================  ====================
load average           0.3 to 2.0            3.0 to 5.2            5.0 to 5.1            0.9 to 1.7, 1.7 to 1.8
build, elaboration     11.8 s                13.7 s                11.8 s                14.9 s, 11.5 s
build, C++             19.7 s                20.8 s                18.3 s                18.4 s, 18.8 s
workload               0.22                  0.17                  0.16                  0.17, 0.18
errors                 0.40                  0.53                  0.22                  0.32, 0.39
correctable            0.82                  0.50                  0.66                  0.73, 0.77
uncorrectable_a        2.11                  1.90                  1.40                  2.07, 2.18
uncorrectable_b        1.96                  2.29                  1.28                  1.77, 1.93
uncorrectable_c        2.94                  2.65                  2.59                  2.48, 2.37
offsets                7.74                  10.17                 6.83                  7.17, 9.30
config                 0.75                  0.66                  0.48                  0.55, 0.60
resets                 1.71                  1.32                  1.47                  1.62, 1.13
hyperframe             0.32                  0.35                  0.74                  0.27, 0.44
hunt                   4.37                  3.01                  2.01                  3.73, 3.38
zeroline               0.17                  0.29                  0.19                  0.24, 0.11
``rtl_simulation_s``   23.4 s                23.1 s                18.0 s                21.1 s, 22.7 s
bench check            53.7 s                57.7 s                47.7 s                52.3 s, 51.1 s
=====================  ====================  ====================  ====================  ====================

=====================  ============================  ============================
two links              before 1, before 2            after 1, after 2
=====================  ============================  ============================
load average           5.2, 5.2 to 5.0               1.7, 1.8
build, elaboration     11.3 s, 10.6 s                11.9 s, 12.1 s
build, C++             16.2 s, 16.6 s                17.4 s, 18.7 s
offsets                5.20, 5.66                    4.19, 6.75
hunt                   2.02, 2.38                    2.30, 2.23
``rtl_simulation_s``   13.5 s, 14.9 s                13.3 s, 16.9 s
bench check            45.1 s, 44.4 s                43.8 s, 50.8 s
=====================  ============================  ============================

Run times are in seconds. The same binary varies by up to 50% from one run to the next on this machine, also at
a low load, so differences smaller than that are not resolved by these runs.

An instruction count of three-link runs splits them as follows. Design and scheduling includes the simulator's
runtime library, and start-up the clearing of the testbench's arrays and the reading of vector files.

====================  ============  ======================  ==========  ==========  ========
run                   instructions  design and scheduling   testbench   ``seq_of``  start-up
====================  ============  ======================  ==========  ==========  ========
offsets, before       40.9 G        97.4%                   1.5%        0.8%        0.4%
hunt, before          14.7 G        97.0%                   1.5%        0.7%        0.8%
uncorrectable_c       10.6 G        95.1%                   1.3%        0.6%        3.1%
workload, before      0.83 G        86.7%                   1.4%        0.5%        11.5%
offsets, after        40.5 G        98.1%                   1.5%        none        0.5%
workload, after       0.87 G        83.6%                   1.9%        none        14.5%
====================  ============  ======================  ==========  ==========  ========

The start-up of ``uncorrectable_c`` includes reading its vector files. The design's evaluation is the floor of
every run: the solver's combinational logic alone takes 15% of the instructions of the offsets run, and it is
evaluated on every ``clk_f`` edge. The testbench code takes about 2% of the instructions. A sampling profile of
the offsets run gave the associative array ``seq_of`` 9% to 12% of the time (two profiles), far above its share of the
instructions. It held every sent data word of every link (about 330,000 entries at the end of the offsets run),
and each insertion walked a tree that no longer fitted in the cache. Nothing else in the testbench stood out.
Polling loops add about 6% to the time slots of a run (273,000 against 257,000 clock edges in the hunt run),
and their cost is part of the scheduling share above. Every ``$sformatf`` is evaluated only for a failure.

The change
----------

``seq_of`` answered one question, in ``try_resync``: the latest index in the sent store of a data word (control
byte 0), or none. An open-addressing table per link, ``sent_index``, now answers it. Each slot holds the latest
index + 1 of one data word (0 is empty), a repeated word replaces its older index, and a look-up compares the
whole 72-bit word in the sent store. The table has ``SENT_MAX`` slots per link, one for every possible entry,
so it never fills. It is cleared in ``init_links``. Nothing else changed, and no check, stimulus or message
was touched. The diff is +51 -6 lines in ``tb/adelboden_fec_tb.sv``. No file under ``tools/`` changed.

Two checks were run beside the bench to show that the table gives the answers of ``seq_of``. Neither is part
of the repository.

- A build that kept ``seq_of`` beside the table and stopped on any disagreement ran the twelve runs at both link
  counts: 156,504 look-ups (658 found), no disagreement, every run passed.
- A stand-alone test with a 64-slot table, repeated words, control words and colliding slots compared 204,800
  look-ups with an associative array and found no difference. With the replacement of a repeated word's
  index removed, it reported 2,640 mismatches.

Identity of the outputs
-----------------------

The log of every run of the sign-off before the change (before 3 at three links, before 2 at two links) was
compared with the log of the same run after it (after 1 at each link count). Apart from the simulator's closing
report (wall time, CPU time, speed and allocated memory, 96 lines) the 24 logs are identical. That covers the
``BENCH PASS`` lines, every ``FIGURE`` line, the latencies, the per-link summaries and the cycle at which each
run ends:

===============  =============  =============  ==================
run              end, 2 links   end, 3 links   ``FIGURE`` lines
===============  =============  =============  ==================
workload         6,370          6,464          3 and 4
errors           13,514         13,592         2 and 3
correctable      23,810         23,888         2 and 3
uncorrectable_a  70,538         70,616         2 and 3
uncorrectable_b  70,802         70,880         2 and 3
uncorrectable_c  90,074         90,152         2 and 3
offsets          359,338        359,422        162 and 243
config           21,979         22,053         2 and 3
resets           48,515         57,643         56 and 84
hyperframe       12,417         12,549         2 and 3
hunt             128,326        128,418        4 and 5
zeroline         6,916          6,980          2 and 2
===============  =============  =============  ==================

End cycles are clk_f cycles. The sign-off figures are unchanged: ``bench_codeword_cycles`` 264,
``bench_rx_latency_cycles`` 70 at two links and 86 at three.

Result
------

The memory allocated by the offsets run fell from 41 MB to 24 MB at three links and from 30 MB to 19 MB at two.
The short runs allocate 3 MB more, the table's size, and clearing it adds about 40 million instructions
(a few milliseconds) to the start of every run. The instruction count of the offsets run fell by 1.1%,
and its simulated first-level data cache misses by 16%. The twelve runs started side by side, as the
sign-off starts them, from builds made with the sign-off's command, four times with each build alternately, took 23.2 to 25.3 s before and 23.0 to 24.3 s after (3% less on
average). In the sign-off runs above the difference is inside the spread.

At the loads seen here (up to 5) the three-link runs take 18 to 23 s before and after the change, under the
25 s aimed for. On a machine as loaded as in b01 (37.3 s at a load of about 16) the testbench cannot bring
them to 25 s: the design's evaluation and the simulator's scheduling take about 98% of the instructions of the
long runs, so a testbench with no cost at all would still need about 36 s there. Shorter runs would need fewer
cycles, which this record does not change. The builds (elaboration 11 to 15 s and C++ 16 to 21 s) are not
counted in ``rtl_simulation_s``.

Mutants and coverage
--------------------

``signoff run ... --only mutants,coverage -j 4`` after the change gives the figures of b01 at both link counts,
with the same survivors as ``runs/mutants.rst``:

=====================  ==========  ============
figure                 two links   three links
=====================  ==========  ============
mutants, all modules   27 of 30    30 of 30
mutants, control       17 of 20    17 of 20
lines covered          98.2%       98.2%
branches covered       96.6%       96.9%
=====================  ==========  ============

Gate-level runs, the planted faults and the project's other simulations were not run for this change; the whole
sign-off of release 2.0 (s12) runs the first two, and the others share no file with it.

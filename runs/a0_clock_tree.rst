..
   ==========================================================================
   a0_clock_tree.rst
   Clock tree rebuild of A0 and sign-off runs F3 and F4
   ==========================================================================

==========================================
Clock Tree Rebuild of A0 (F3, F4)
==========================================

1. Cause
========

Run F2 missed the insertion delay bound of 380 ps at SS. The latest clock pin
read 406.0 ps, and 1,075 of 17,319 pins were over. The arrivals were spread
evenly around 370 ps, so the whole tree was late, not a few branches. On
every path the tree builder had used BUFx4f for most levels (881 of 1,405
buffers), whose slow edges made each level about 30 to 45 ps long. On top of
that the memory clock buffers of the accumulation table, BUFx6f driving two
clock pins of 25 fF, added 59 ps with a 94 ps edge.

2. Trials
=========

Each trial rebuilt the tree from the placed database of F2 with one setting
changed and read the latest arrival at SS from placement estimates, which
read about 16 ps above the routed layout. The following table gives the
medians and maxima of the register clock pins and the memory clock pins.

====================================== =========== =========== ===========
Tree setting                           Median (ps) Registers   Memories
====================================== =========== =========== ===========
F2 settings, slew aim 55 ps            388         402.5       421.4
Buffers at most 60 um apart            420         433.6       455.9
Clusters of 32 sinks within 50 um      336         349.0       364.9
BUFx24 root and tree buffer            337         349.5       361.5
Slew aim 40 ps                         310         328.4       358.6
Slew aim 32 ps                         322         338.8       358.0
Slew aim 40 ps and clusters of 32      336         349.3       367.0
Slew aim 40 ps, BUFx12f memory buffers 310         330.2       342.9
====================================== =========== =========== ===========

The last row was taken. It was routed to the end from the same placement,
and the own check read 345.4 ps at SS and 218.2 ps at FF. Sign-off's slack
check on that layout then failed hold by 1.6 ps on one input,
``acc1_pc[10]`` to its capture flop, at every corner, where the flow's
two-corner session had read +1.5 ps. The new stage ``eco`` repairs setup and
hold once more on extracted wires with a hold margin of 8 ps and routes the
changed nets again. It changed 1,057 cells and 2,082 nets, left no router
violation and took 27 s.

3. Runs
=======

Run F3 is ``make signoff SIGNOFF_JOBS=8`` on a clean checkout of commit
7b9573b. It took 79 minutes. Run F4 is ``make signoff SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` on a clean checkout of commit 16f1251, beside the
project's lock, so that the record check wrote ``runs/signoff.csv`` from it.
Its layout inputs are those of F3, and its final DEF equals F3's byte for
byte, so every layout figure below holds for both. A first start of F4 beside
a CI run ran out of memory in the sign-off run and was stopped; F4 was then
run alone.

The following table compares F3 with F2.

================================ ======================= =======================
Figure                           F2 (19c850d)            F3 (7b9573b)
================================ ======================= =======================
Insertion delay, SS (own check)  406.0 ps               345.4 ps
Insertion delay, FF (own check)  263.1 ps               218.2 ps
Mean register clock arrival, SS  348.1 ps               282.0 ps
Clock skew                       37.9 ps                52.4 ps
Port register skew               16.1 ps                14.1 ps
Clock-pin slew, TT               41.3 ps                29.3 ps
Setup, SS (func)                 +38.4 ps               +63.2 ps
Hold, SS and FF (func)           +21.7 ps and +9.3 ps   +26.8 ps and +10.0 ps
Placed cells                     99,389                 99,391
Utilization (own check)          57.58%                 57.90%
SLVT share                       16.41%                 17.71%
Power (TT, workload)             205.97 mW              206.72 mW
Clock power                      13.74 mW               14.37 mW
IR drop VDD and VSS              2.19% and 2.11%        2.19% and 2.11%
Wire length                      1,326,712 um           1,319,987 um
Router and DRC violations        0 and 0                0 and 0
================================ ======================= =======================

4. Verdicts of F3
=================

Every check of the sign-off command passed in F3 but the record check:

.. code-block:: text

   FAIL  record       17 of 19 items passed, 0 s
           fail listed: 4 figures are not in runs/signoff.csv (--record writes them):
                excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
           fail setup_slack_ns: 0.063156, recorded as 0.038355 (within 0.0179)
   SIGNOFF FAIL pfe-a0 (not signed off): 27 passed; failed: record; not applicable:
           lock, frozen, antenna, rebuilt, levels, faults

The setup slack moved by more than the record's 2% of the period with the new
tree, and the command now reports four figures that the file of F2c did not
hold. The lock check was not applicable in F3, since that checkout did not
stand beside the project's lock.

Of the own checks, scan shift (16 chains, 17,352 flops), utilization, SLVT
share, insertion delay and idle power (1.86% of the workload's standard-cell
power, 0.748 against 40.207 mW) passed. The four-state reset check of the
layout netlist failed as in F2, with ``pf_valid`` and ``pf_line1_valid``
unknown in 346 of 749 checks, and stays listed in signoff/pending. F3's
checkout had neither the hand-off views nor their check.

5. Verdicts of F4
=================

F4 repeated F3's figures exactly and wrote the record:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 1168 s
   PASS  clocks       16 of 16 items passed, 3337 s
   PASS  drc          3 of 3 items passed, 3421 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pfe-a0: 28 passed; not applicable: frozen, antenna, rebuilt,
           levels, faults, record

The record check does not compare in a run that writes the file, so F4's
verdict stands for every check but the record. The next whole run compares
against the figures that F4 wrote. The lock, which F3 could not see, matched.

The own checks of F4 gave F3's results, and the new check of the hand-off
views passed (353 ports agree in the netlist, the LEF and the three Liberty
models, and the LEF's size is the die's). ``make signoff`` therefore ended
with an error, from the four-state reset check alone, after 77 minutes.

6. Run F5
=========

Run F5 is ``make signoff SIGNOFF_JOBS=8`` on a clean checkout of commit
b2e29b4, beside the project's lock, with the record written by F4 committed.
It rebuilt the same layout and compared every figure:

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS pfe-a0: 29 passed; not applicable: frozen, antenna, rebuilt,
           levels, faults

F5's own checks gave F4's results: scan shift, utilization, SLVT share,
insertion delay, idle power and the hand-off views passed, and the four-state
reset check failed as listed. ``make signoff`` ended with an error from that
check alone, after 79 minutes.

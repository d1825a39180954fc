..
   ==========================================================================
   a0_signoff.rst
   Sign-off run of the routed A0, run F2
   ==========================================================================

==================================
Sign-off Run of A0 (F2)
==================================

1. Run
======

Run F2 is ``make signoff SIGNOFF_JOBS=8 CORES=8`` on a clean checkout of
commit 19c850d, with an empty build folder. It synthesized the RTL, ran every
layout stage to GDS, ran ``signoff run signoff/pfe.toml`` in full and then the
project's own checks (``make checks``). It took 82 minutes. Two checks were run
again on the same layout after fixes that touch no layout input, in run F2b
(``signoff run signoff/pfe.toml -j 6 --only gatesim,power,ir`` on commit
9a903f6): gate simulation after the bench change of commit bb78a1c, and IR
drop after the feed points of commit 9a903f6.

2. Layout
=========

The following table gives the layout figures of the run.

================================ ========================================================
Figure                           Value
================================ ========================================================
Die                              368.33 x 179.28 um (66,035 um2)
Core                             364.01 x 174.96 um, aspect 2.08
Synthesized cells                81,115
Placed cells                     99,389, of which SLVT 16.41%
Utilization                      57.58% (own check), 57.98% planned
Global route                     14 overflowing edges
Router violations                0
Wire length                      1,326,712 um, 327,852 um of it on M6
================================ ========================================================

3. Sign-off verdicts
====================

Every check of the command passed, record aside. The following table gives
the main lines of the report.

============= ======= =================================================================
Check         Verdict Report
============= ======= =================================================================
bench         PASS    16 of 16 items, ``bench_accesses_per_cycle=2``,
                      ``bench_lookups_per_cycle=1``, latency 8, drain 32
coverage      PASS    lines 100%, branches 99.75%
mutants       PASS    86.7% of 30 over all modules, 100% of 20 in control logic
gatesim       PASS    24 of 24 items (F2b). F2 failed ``reset_llc`` from an all-ones
                      start on its 16-cycle power-up reset, which the interface no
                      longer allows (commit 0df046c), and the bench was changed
equiv, rtl    PASS    compared with ``scan_en = 0``, scan outputs not compared
structure,    PASS    one listed lockup latch, 21 listed unread inputs
crossings
slack         PASS    setup +38.4 ps at SS, hold +9.3 ps at FF (func); shift
                      +100.5 ps and +9.3 ps
clocks        PASS    latency 348.1 ps at SS, skew 37.9 ps, port skew 16.1 ps,
                      clock-pin slew 41.3 ps
electrical,   PASS
corners,
parasitics
sdc,          PASS    26 exceptions over 1,964 endpoints
constrained,
exceptions
placement,    PASS
macros, grid
routing       PASS    6 of 6 items, 0 router violations
antenna       N/A     the kit has no antenna rules
drc           PASS    0 violations, 125,512 markers in 15 rules that stock blocks
                      break too. The deck ran on 134 of the die's 666 windows.
lvs           PASS    metal and vias traced to the cells' pins, memories as their LEF
                      pins, no device extracted (no LVS deck for the kit)
power         PASS    205.97 mW with the memories' 70 mW, an estimate
ir            PASS    2.19% on VDD (15.3 mV) and 2.11% on VSS (14.8 mV) (F2b); F2
                      stopped on a feed point above the new M9 straps
goals         PASS    4 of 4
record        ERROR   runs/signoff.csv had no row yet. Run F2c wrote its 17 figures
                      (runs/index.rst).
============= ======= =================================================================

4. Own checks
=============

The following table gives the project's own checks of the run.

===================== ======= =============================================================
Check                 Verdict Figure
===================== ======= =============================================================
Scan shift            PASS    16 chains, 17,352 scan flops, every bit out as shifted in
Reset X, RTL          PASS    control outputs known after reset and in first traffic
Reset X, netlist      FAIL    ``pf_valid`` and ``pf_line1_valid`` unknown in 346 of 749
                              checks, from the second cycle of first traffic
Utilization           PASS    57.58% (58.0% target)
SLVT share            PASS    16.41% of 99,389 cells
Insertion delay, SS   FAIL    406.0 ps latest at an accumulation footprint memory's clock
                              pin, 1,075 of 17,319 pins over 380 ps, in both modes
Insertion delay, FF   PASS    263.1 ps in both modes
Idle power            PASS    1.97% of the workload's standard-cell power (0.788 against
                              39.998 mW)
Clock slew per pin    N/A     the constraints set no clock-path slew limit
===================== ======= =============================================================

The netlist's unknown outputs come from the power-up sweep of the pattern
table. Its row counter has no reset value, because at power-up no state tells
the start of a reset from one already running, so in a four-state simulation
the rows that it clears stay unknown. Any two-state start clears every row
within the minimum reset length, which the bench runs and gate simulation from
random and all-ones starts show. The miss stays listed.

The insertion delay read 351.0 ps at SS on the layout before the outline change
of commit 37785ee. The tree has not been rebuilt against the bound since, and
the miss stays listed until it is.

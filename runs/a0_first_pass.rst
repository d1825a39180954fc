..
   ==========================================================================
   a0_first_pass.rst
   First sign-off run of the routed A0, run F1
   ==========================================================================

=======================================
First Sign-off Run of A0 (F1)
=======================================

1. Run
======

Run F1 is the first whole sign-off run on a routed A0. It read the layout
that the flow of commit 9946d80 and its successors wrote at 15:58 (clock tree,
global and detailed route, finish and GDS), with the synthesized netlist of
commit dcbfa3b beside it, at ``signoff run signoff/pfe.toml -j 4``. The run was
stopped by its own 90-minute time bound during the DRC windows, so routing,
DRC, goals, levels and record have no verdict from it. Its purpose was to show
every class of miss, and each was mended before the next run.

2. Verdicts
===========

The following table lists the verdict of each check that finished.

============= ======= ==================================================================
Check         Verdict Lines of the report, cause
============= ======= ==================================================================
size          PASS    80,962 synthesized cells
design        PASS
structure     PASS    one listed lockup latch, 21 listed unread inputs
placement     PASS
crossings     PASS    7 of 7 items
lvs           PASS    7 of 7 items, memories taken as their LEF pins
grid          PASS
parasitics    PASS
corners       PASS
power         PASS    activity from a run without cell delays
macros        PASS    19 of 19 items
clocks        PASS    16 of 16 items
constrained,  PASS
sdc,
exceptions
electrical    FAIL    ``slew/func/SS: 227 pins over; worst ...lookup3_pc[15]/SE 0.5947
                      ns (at most 0.32)``. The scan enable tree was left out of repair by
                      its case analysis.
slack         FAIL    ``setup/func/SS: -0.61816 ns ... scan_in[6] to
                      u_cfg_endpoint.answer_value[27]/SI`` and ``hold/func/FF:
                      -0.042719 ns ... scan_lockup_6_0/Q to ...read_row[9]/SI``. The
                      bounds on these scan paths were set for the layout steps alone.
ir            FAIL    ``drop/VDD: 4.6823 % (at most 3), 32.8 mV at
                      u_acc_table.u_memory.g_macro[2]...u_trigger.u_macro`` and
                      ``drop/VSS: 4.4021 %``. The accumulation macros took their supply
                      through one or two core M5 straps each.
rtl, equiv    FAIL    ``594 of 17343 registers' next states differ``. The layout came
                      from the netlist before commit 2c85465 and the synthesized netlist
                      from after it, a mismatch of the run's inputs.
bench,        FAIL    ``run/test=pattern: one set trained at 0.174 a cycle``, a bench
coverage,             measurement error, failed every run, and mutants and coverage
mutants               need every run to pass.
gatesim       FAIL    ``reset_llc ... fails from ones: short reset at power-up: STATUS
                      bit 0 not set while the pattern table clears``.
============= ======= ==================================================================

3. Fixes
========

Each miss was mended as the following table gives, and the figure after the
fix comes from the CI run of commit 19c850d or from the run named.

=================== ==================================================================== ==========================
Miss                Fix                                                                  After
=================== ==================================================================== ==========================
Scan enable slew    ``scan_en`` freed from case analysis for repair after the tree and   electrical 13 of 13
                    at global route (commit 4fe8da7)
Scan path slack     The bounds on the scan paths between the clocks hold in every        slack 36 of 36
                    session (commit 8bfaa87)
IR drop             A macro grid over each accumulation macro type with M5 at 1.08 um    19.3 mV VDD and 13.2 mV
                    and M6 at 1.35 or 2.7 um, and M8 at 2.0 um (commits e4f8df8,         VSS in the layout tool's
                    60e0535). Bumps whose pads overlap the die also feed                 own analysis, before
                    (commit 7f47d62).                                                    the next sign-off run
One-set rate        The bench dates each counter by its own read (commit 692def3)        0.250 a cycle
Power-up reset      The interface requires the minimum length at power-up, since an      by the next run
                    arbitrary power-up state cannot show the start of a reset
                    (commit 0df046c)
Router violations   44 M4 spacing markers between abutting columns and stacked macros    0 router violations
                    (from the flow's own count) mended by gaps of 0.216 um and
                    0.192 um (commit fbf2d2c)
=================== ==================================================================== ==========================

4. Not judged
=============

DRC, routing, goals, levels and record were not reached before the time
bound. The DRC windows that did finish showed markers of classes V*.AUX,
LIG, M4.S and others, whose judgement against a stock block's classes the
run did not reach.

..
   ==========================================================================
   eco1.rst
   ECO 1 on A0 and B0: layouts A0E1 and B0E1
   ==========================================================================

==========================
ECO 1 Layouts A0E1, B0E1
==========================

1. Runs
=======

ECO 1 makes a ``THRESHOLD`` of 0 turn the vote off (Parsnip-PFE Design Plan,
section 13). The stage ``make STEPPING=a0e1 finish`` runs ``flow/eco1.tcl`` on
A0's final database of release 1.0, and ``make STEPPING=b0e1 finish`` on B0's,
at 8 threads. Both 1.0 databases were rebuilt first and their final DEFs
matched the digests of Parsnip-PFE Release 1.0, section 2 (``make
check-release``). The runs below were made in the working build of commit
dd7f20a, with the flow script that later commits leave unchanged.

The table gives what each run changed, as the stage's own count
(``reports/eco1_count.rpt``) and the sign-off ``frozen`` check report them.

============================== ========================== ==========================
Change                         A0E1                       B0E1
============================== ========================== ==========================
Cells added                    1 (``eco1_vote_off``,      1 (``eco1_vote_off``,
                               ``OA21x2_ASAP7_75t_R``)    ``OA21x2_ASAP7_75t_R``)
Cells removed, resized, moved  0, 0, 0                    0, 0, 0
Fillers taken out, put back    36, 34                     17, 15
Loads of bit 4 moved           1 to the new gate,         6 to the new gate,
                               4 back to the flop         4 back to the flop
Nets rewired by the script     6                          6
Nets rerouted (``frozen``)     7                          7
Router, antenna violations     0, 0                       0, 0
Stage run time                 23 s                       28 s
============================== ========================== ==========================

The six nets are the flop's inverted bit 4 (``_000455_``), the true bit 0
(``_023501_``), the inverted zero test (``_024792_``), the new net
``eco1_votes_needed_4_n`` and the outputs of the two synthesis buffers that
carried bit 4 to both the comparators and the register's own logic
(``_023825_``, ``_023506_``). The four loads that return to the flop are the
read-back multiplexer (two pins), the register's hold inverter and the scan
input of ``u_reg_block.response_data[3]``. The ``frozen`` check counts one net
more than the script rewired, which the router touched beside them.

2. Timing before and after
==========================

The flow's own timing on the extracted wires, in the functional mode, is
given below before the edit (the released database) and after it.

======== ====== ============== ============== ============== ==============
Stepping Corner Setup before   Setup after    Hold before    Hold after
======== ====== ============== ============== ============== ==============
A0E1     SS     +52.7 ps       +31.3 ps       +25.6 ps       +25.6 ps
A0E1     FF     +277.7 ps      +277.7 ps      +10.9 ps       +10.9 ps
B0E1     SS     +12.4 ps       +12.4 ps       +28.1 ps       +28.1 ps
B0E1     FF     +270.2 ps      +270.2 ps      +8.6 ps        +8.6 ps
======== ====== ============== ============== ============== ==============

A0E1 loses 21.4 ps of setup at SS. Its worst path now runs from
``u_reg_block.threshold[0]`` through the inverter ``_085600_``, which now
drives the new gate as a third load (53.8 ps), and the new gate (54.5 ps)
into the buffer tree of bit 4 and on to ``u_pattern_table.u_vote.predict_valid``.
The threshold flops are clocked behind the register block's clock gate at
295 ps, later than the vote registers (253 ps), so the path had no more than
the 52.7 ps that the gate and the extra load now take in part. It keeps
+31.3 ps, and no repair was run. In B0E1 the same path reads +17.0 ps, above
B0's worst path of release 1.0 (+12.4 ps, bank 0), so B0E1's worst slack does
not move. Hold does not move in either stepping. The scan input of
``response_data[3]``, which now hangs on the flop directly, keeps +31.4 ps of
hold at FF in A0E1.

3. Sign-off run E1 of A0E1
==========================

Run E1 is ``signoff run signoff/pfe_eco1.toml -D stepping=a0e1 -j 8
--record`` on the layout of section 1, in the working build of commit f7eb6ab.
It took 51 minutes and wrote the ``pfe-a0e1`` rows of ``runs/signoff.csv``.
The design, bench, coverage, mutant and fault checks ran on the patched copy
in ``build/eco1``. Lines of its report follow, shortened.

.. code-block:: text

   signoff 1.6d: pfe-a0e1 (block, asap7); logs in build/signoff/a0e1
   PASS  frozen       7 of 7 items passed, 797 s
           note: logic: frozen.except allows 65 changes
   PASS  equiv        6 of 6 items passed, 970 s
   PASS  slack        36 of 36 items passed, 1142 s
   PASS  rtl          7 of 7 items passed, 1772 s
   PASS  drc          3 of 3 items passed, 2788 s
   PASS  mutants      2 of 2 items passed, 2833 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       2 of 2 items passed, 208 s
   N/A   record       37 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pfe-a0e1: 31 passed; not applicable: antenna, levels, record

``frozen`` compares A0E1 with A0's final DEF of release 1.0: pins, pin order,
outline, placement and clock tree with 0 changes, and logic with the 65
changes that its except list allows, the next states of
``u_pattern_table.u_vote.predict_footprint[63:0]`` and ``predict_valid``. Its
figures are 1 cell added, none removed, resized or moved, and 7 nets
rerouted, which the goals of ``signoff/pfe_eco1.toml`` hold. The check counts
neither the new gate nor the 36 fillers that made room for it as a placement
or clock tree change, so those two keep no except list. The check judges except
names that match no change as an item of its own (0 in E1 and E2). A first
run of ``frozen`` alone, before the except list was written, failed logic on
exactly the 65 registers. ``equiv`` proves
A0E1's netlist equal to synthesis of the patched RTL, and ``rtl`` to the
patched RTL itself, with 15 of 17,355 register next states resting on random
runs as in release 1.0. The faults ``eco1_zero_acts_as_one`` (the patch
undone) and ``eco1_sweep_early_lookups`` were both caught by the bench.

The table gives sign-off's worst slacks in each mode and corner for A0 (run
F10) and A0E1 (run E1).

===== ====== ============ ============ ============ ============
Mode  Corner Setup A0     Setup A0E1   Hold A0      Hold A0E1
===== ====== ============ ============ ============ ============
func  SS     +58.9 ps     +40.4 ps     +25.8 ps     +25.8 ps
func  TT     +237.0 ps    +236.8 ps    +15.9 ps     +15.9 ps
func  FF     +284.0 ps    +285.0 ps    +10.7 ps     +10.7 ps
shift SS     +163.1 ps    +163.1 ps    +25.8 ps     +25.8 ps
shift TT     +409.6 ps    +409.6 ps    +15.9 ps     +15.9 ps
shift FF     +544.2 ps    +544.2 ps    +10.7 ps     +10.7 ps
===== ====== ============ ============ ============ ============

The setup loss of 18.5 ps in func at SS is the path of section 2, from the
threshold flops through the new gate to the vote registers, which is now A0E1's
worst. No other figure moved by more than 1 ps. IR drop (2.20% VDD, 2.07% VSS,
estimates), power at the workload (206.2 mW), clock skew and coverage are
A0's. The own checks, run apart from E1 with ``make STEPPING=a0e1 checks``,
all passed: scan shift on A0's 16 chains, four-state reset of the patched RTL
and the layout netlist, utilization 58.00% (58.0048%), SLVT 18.98%, insertion
339.6 ps at SS and 222.9 ps at FF, idle power 1.64% of the workload's, the
views and the hand-off SDC.

4. Sign-off run E2 of B0E1
==========================

Run E2 is ``signoff run signoff/pfe_eco1.toml -D stepping=b0e1 -j 8
--record`` on B0E1, in the working build of commit 3881e06. It took 42
minutes, alone on the machine, and wrote the ``pfe-b0e1`` rows of
``runs/signoff.csv``.

.. code-block:: text

   signoff 1.6d: pfe-b0e1 (block, asap7); logs in build/signoff/b0e1
   PASS  equiv        6 of 6 items passed, 247 s
   PASS  frozen       7 of 7 items passed, 482 s
           note: logic: frozen.except allows 65 changes
   PASS  slack        36 of 36 items passed, 642 s
   PASS  rtl          7 of 7 items passed, 1018 s
   PASS  drc          3 of 3 items passed, 2290 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       2 of 2 items passed, 195 s
   N/A   record       37 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pfe-b0e1: 31 passed; not applicable: antenna, levels, record

``equiv`` proves B0E1's netlist equal to A0E1's final netlist, register by
register, so B0E1 keeps A0E1's logic as B0 keeps A0's. ``frozen`` against B0's
final DEF gives the same figures as in A0E1: 1 cell added, none removed,
resized or moved, 7 nets rerouted, and the 65 vote registers as the only
logic changes. Every slack of B0 (run F10) is unchanged in B0E1 to 0.1 ps:
+20.3 ps setup in func at SS, +130.4 ps in shift, and hold +27.8 ps at SS and
+8.3 ps at FF. The path through the new gate has +17.0 ps on the router's
extraction, and B0's worst path in bank 0 stays the worst. IR drop (1.85% VDD,
2.40% VSS, estimates) and power (207.6 mW) are B0's. The own checks of
``make STEPPING=b0e1 checks`` all passed: scan shift, four-state reset,
utilization 64.92%, SLVT 21.93%, insertion 372.3 ps at SS and 240.6 ps at FF,
idle power 2.23%, the views and the hand-off SDC.

5. Proofs
=========

The equivalence proofs of the project, ``make equiv-eco1``, ``make
equiv-eco1-b0`` and ``make equiv-eco1-bad``, were run in the working build of
commit 912010a with the rules that commits 522d55f and ab89482 then
committed, and gave the results below.

================================================== ============================= =====
Proof                                              Verdict                       Wall
================================================== ============================= =====
Patched copy's synthesized netlist against its RTL equivalent, 4,126 points      270 s
A0E1's final netlist against that netlist          equivalent, 46,649 points     18 s
B0E1's final netlist against A0E1's                equivalent, 81,353 points     4 s
A0's released netlist against the patched copy     not equivalent, 16 points     10 s
One gate changed in the synthesized netlist        not equivalent, 1 point       121 s
One gate changed in A0E1's netlist                 not equivalent, 1 point       9 s
One gate changed in B0E1's netlist                 not equivalent, 1 point       5 s
================================================== ============================= =====

The released A0 netlist, in which a threshold of 0 acts as 1, is found
different from the patched RTL's synthesis, so the proof of A0E1 is seen to
find the change that the ECO makes.

6. Release run F11
==================

Run F11 was ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` on a clean
clone of commit 099b2a1, with ``build/`` and ``HOME`` empty. It rebuilt A0 and
B0 of release 1.0, whose final DEFs matched their digests, and ECO 1 gave
final DEFs of A0E1 and B0E1 byte for byte those of views/a0e1 and views/b0e1.
``make check-rules`` and its four planted mutants passed. The sign-off run of
A0E1 then failed:

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed, 1848 s
           fail synth/test=latency,verilator+rand+reset+1: fails from seed1, seed2, seed3, ones:
           BENCH FAIL [latency] 1984.304 ns: region 0a93828f8: lines issued 0000000000000000,
           expected one of 00040100c0006000

The run's own build command shows the cause. It compiled ``rtl/`` and the 1.0
bench, not the patched copy, because ``make signoff`` had called
``signoff/pfe.toml`` with ``-D stepping=a0e1``. The Makefile chose the
configuration with a make function of the shell loop's variable, which make
expands before the loop runs, so that every stepping got the 1.0
configuration. The 1.0 bench expects a threshold of 0 to act as 1, and the
ECO netlists rightly turn the vote off, so the threshold-0 lookups failed.
F11 was stopped there. Commit 5c0ef9e chooses the configuration in the shell
loop itself, and run F12 repeats F11 with that mend.

7. Release run F12
==================

Run F12 was ``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release
CHECKS_THREADS=4`` on a clean clone of commit d3fbebe, whose build files are
those of commit 5c0ef9e, with ``build/`` and ``HOME`` empty. It exited 0
after 5,372 s. From its log and the dates of its files:

============================================================ ============
Step                                                         Ended after
============================================================ ============
Synthesis; A0 and B0 of release 1.0; ``make check-release``  8 min
Patched copy and its synthesis; ECO 1, GDS and views of both 19 min
``make check-rules`` and ``make check-rules-bad``            about 20 min
Sign-off run of A0E1 and its own checks                      52 min
Sign-off run of B0E1 and its own checks                      90 min
============================================================ ============

ECO 1 made the same change as in section 1 (A0E1: 1 load moved, 4 returned,
36 fillers taken out; B0E1: 6 loads moved, 4 returned, 17 fillers taken out;
router violations 0 on each). The GDS, netlist and DEF of both ECO steppings
had the sizes and digests of ``views/a0e1/manifest.txt`` and
``views/b0e1/manifest.txt``, and every small view built equalled the kept
one. Verdicts:

.. code-block:: text

   SIGNOFF PASS pfe-a0e1: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS pfe-b0e1: 31 passed; not applicable: lock, antenna, levels

Each run passed rebuilt 10 of 10, frozen 7 of 7, goals 10 of 10, faults 2 of
2, gatesim 24 of 24 and record 39 of 39 items, and each stepping's own checks
ended with ``checks: all passed``. The worst setup and hold of each mode
read as in E1 and E2 to the 0.1 ps that sections 3 and 4 give: A0E1 +40.4 ps
(func) and +163.1 ps (shift) of setup at SS, +25.8 ps of hold at SS and
+10.7 ps at FF; B0E1 +20.3 ps and +130.4 ps, +27.8 ps and +8.3 ps. The lock of the
specification was not beside the clone, so ``lock`` was not applicable in
F12; ``signoff run signoff/pfe_eco1.toml -D stepping=a0e1 --only lock`` and
the same for ``b0e1``, run beside it on commit d3fbebe, each passed 1 of 1
item.

8. Not run or open
==================

The internal-rule check ``make check-rules`` and its four planted mutants ran
on the patched copy (Parsnip-PFE Verification, section 4.2). ``make signoff
STEPPINGS="a0 b0"``, which signs off release 1.0 with this release's Makefile,
ran as F13 on a clean checkout of commit 1b2c265 and exited 0 after 5,960 s,
with ``SIGNOFF PASS pfe-a0: 32 passed; not applicable: antenna, levels`` and
``SIGNOFF PASS pfe-b0: 32 passed; not applicable: antenna, levels`` and every
own check passed (Parsnip-PFE Release 1.0, section 4). No layout picture of the ECO was made: the
change is one cell, and the routed pictures of A0 and B0 hold for A0E1 and
B0E1.

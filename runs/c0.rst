..
   ==========================================================================
   c0.rst
   C0 layout runs C1 to C9, sign-off runs G1 to G3, F15 and F16
   ==========================================================================

===============================================
C0 Layout and Sign-off, G1 to G3, F15 and F16
===============================================

1. Runs
=======

C0 is laid out from its own synthesized netlist in B0's outline, with B0's
pins of release 1.0, spare and decap cells and scan chains stitched by its own
placement (Parsnip-PFE Design Plan, sections 7.11 to 7.16). The runs below
were made in the working build with ``make STEPPING=c0``, at 4 threads up to
global route and 8 for detailed routing and the repair after it. Runs C1 and
C2 lay out release 1.0's RTL, before C0's RTL was merged (commits 4991f81 and
7171de6), and from C3 on the netlist is C0's: 83,104 cells and 17,599
registers after synthesis, against 81,282 and 17,351 for release 1.0.
Figures are the flow's own at SS (setup, hold) and FF (hold), on the
finished layout unless marked GR (global route, after its repair).

===== ======= ======================================= =========== ======== ======== ============================
Run   Commit  Change                                  Setup (ps)  Hold SS  Hold FF  Outcome
===== ======= ======================================= =========== ======== ======== ============================
C1    8f87681 C0 flow on the 1.0 RTL, first stitch    +3.6 (GR)   +25.0    +10.0    longest stitch 192 um
C2    934ff0e tails stitched again, decap cells       +38.2       +26.9    +10.6    65.1% utilization
C3    b4587fa C0's RTL in B0's floorplan              -130.7 (GR) +26.5    +10.0    66.7% at GR, west 74.3%
C4    40acc50 rows below the accumulation column      +25.5       +27.4    +10.3    netlist not equal (8 regs)
C5    fc54bcd chain ends found from the ports         +40.6       +26.5    +10.1    insertion 380.5 ps at SS
C6    56d1b65 late clock branches swapped to SLVT     +40.6       +26.5    +10.1    sign-off G1: crossings fail
C7    25b3d50 scan heads kept off synchronizers       +8.2        +26.1    -0.1     insertion 432.5 ps at SS
C8    3284d94 clock tree without BUFx4f               +16.7       +26.8    +10.5    C0's layout, sign-off G2
===== ======= ======================================= =========== ======== ======== ============================

2. Causes and fixes
===================

Scan stitch (C1, C2). The chains are stitched after the first global
placement, since the constraints and timing-driven placement need them, and
timing-driven placement then moved many flops far from that order. C1's
longest stitch between two scan elements was 192.2 um and all stitches added
up to 92,561 um at placement, against B0's 297.6 um and 102,970 um. From C2 on
the main-clock tails are dealt out again by the flops' places after
timing-driven placement (``flow/scan_restitch.tcl``), which took the longest
stitch to 55 um and the sum to 60,203 um at placement.

West region (C3). C0's added table logic lies in the west region, whose
content at global route grew from 7,630 to 8,305 um2 against C2. With B0's
floorplan the region stood at 71.9% after placement and 74.3% at global route,
global route read -429.9 ps before its repair and -130.7 ps after it, and the
utilization at global route was already 66.7%, over the band of 62% to 66%.
The worst paths at global route ran from the configuration endpoint into the
register block's read multiplexer (``response_data``) and into the pattern
table's arbiters. C4 opens the 14.63 x 72.00 um below the accumulation column
to rows, beside the table logic, where B0 has a hard blockage: the free core
grows by 1,053 um2, the west region falls to 66.9% after placement and global
route ends at -14.0 ps.

Equivalence (C4). C4's layout netlist differed from the synthesized one at 8
registers of the register block and the pattern table (``make equiv``, the proof
found 8 differences). Netlists written after each step of placement located the change in
the second stitch. Timing-driven placement had buffered the end of some chains
together with functional loads of the last flop, and the script moved the
first pin of the old path to ``scan_out`` over to the new last flop, taking
those loads with it. From C5 on the pin that feeds each ``scan_out`` is found
by walking back from the port over nets that nothing else loads, and a chain
whose walk stops short of its last flop keeps that flop last (11 of 16 chains).
C5's layout netlist is equal to the synthesized netlist.

Insertion delay (C5). The rising edge of ``clk_llc`` reached 380.5 ps at SS
on one flop, ``u_pattern_table.bank[1].u_bank.footprint[4].u_ways.read_row[38]``,
behind the LVT leaf gate ``clockgate$_1792`` (own check, one pin over 380 ps).
The repair stage now swaps the buffers and gates of every branch that ends
past 374 ps to their SLVT twins, which share their layout. In C6 it swapped
that gate alone and the flop's edge came to 375.0 ps, with every slack
unchanged to 0.1 ps.

.. code-block:: text

   Clock pins over 374.0 ps: 8, clock cells swapped to SLVT: 1, latest rising edge 376.7 ps before, 375.0 ps after
   clockgate$_1792 ICGx2_ASAP7_75t_L

Scan heads (C6, C7). Sign-off run G1 on C6 failed ``crossings``, since the
``clk_cfg`` head of chain 4 ended on the reset synchronizer's first stage
(section 3). From C7 on no segment of a chain, head or tail, ends on such a
stage, and the floorplan check finds a head that enters its lockup latch from
one: the planted-fault copy of ``make check-floorplan-bad`` now also moves the
reset synchronizer's first stage to the end of the head, and the check
reports ``chain 4 enters its lockup latch from the synchronizer stage
u_cfg_reset_sync.stage1$_DFF_P_`` on it. The change moved C7's placement enough that the tree builder took
``BUFx4f`` under the root (55.4 ps at a 74 ps edge) and above bank 1's clock
gate, where C6 had ``BUFx8``. The rising edge reached 391.7 ps at the tree
step and 432.5 ps routed. The swap of 674 clock cells to SLVT took 4 ps off
and left hold at FF at -0.1 ps, so C7 was not used.

Clock tree (C8). Built from ``BUFx6f`` up on C7's placement, the tree
reaches 362.0 ps at the tree step, and the routed C8 reaches 371.0 ps, with no
cell swapped by the repair stage.

.. code-block:: text

   C7 at the tree step   274.8 ps earliest, 391.7 ps latest at u_acc_table...g_macro[0]...u_footprint.u_macro/rclk
   C8 at the tree step   221.6 ps earliest, 362.0 ps latest at u_acc_table...g_macro[2]...u_footprint.u_macro/rclk
   C8 routed, own check  PASS insertion delay func SS 371.0 ps latest at u_pattern_table.bank[1].u_bank.footprint[6].u_ways.read_row[39]$_DFFE_PP_/CLK

3. Sign-off run G1
==================

Run G1 is ``signoff run signoff/pfe.toml -D stepping=c0 -j 8 --record --out
build/signoff_c0`` on layout C6, in the working build of commit 744ba37, whose
``views/c0`` holds C6's views. It took 37 minutes and wrote the ``pfe-c0``
rows of ``runs/signoff.csv``.

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 167 s
   ERROR coverage     1 of 2 items passed, 117 s
   ERROR mutants      0 of 1 items passed, 210 s
   FAIL  crossings    6 of 7 items passed, 307 s
           fail reset/rst_cfg_n: rst_cfg_n to u_cfg_reset_sync.stage1: stage 1 of 2 (u_cfg_reset_sync.stage1)
           must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_4_0, u_cfg_reset_sync.stage2
   PASS  frozen       3 of 3 items passed, 343 s
   PASS  equiv        6 of 6 items passed, 466 s
   PASS  slack        36 of 36 items passed, 590 s
   FAIL  gatesim      22 of 24 items passed, 1713 s
   PASS  ir           2 of 2 items passed, 1719 s
   PASS  drc          3 of 3 items passed, 2028 s
   FAIL  goals        3 of 5 items passed, 0 s
           fail bench_accesses_per_cycle: 1.999 (at least 2)
   SIGNOFF FAIL pfe-c0 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, crossings, goals;
   not applicable: lock, antenna, levels, record

Every layout, timing and deck check passed: placement, macros, grid,
routing, parasitics, electrical, slack, corners, clocks, sdc, constrained,
exceptions, power, ir, drc and lvs, and in the logic group size, structure,
equiv, rtl and frozen (pins, pin order and outline against B0 with 0
changes). The spare cells needed no entry in any check.

Two causes lie behind the failures. The first is the layout's: the
``clk_cfg`` head of chain 4 ended on ``u_cfg_reset_sync.stage1``, so that
stage fed the chain's lockup latch, and ``crossings`` failed. The stitch
applied the rule that no segment ends on a synchronizer's first stage to the
tails only. Commit 25b3d50 applies it to the heads as well, and the floorplan
check now finds a head that enters its lockup latch from such a stage.

The second lies in the bench. The run ``latency`` fails on the RTL, on the
synthesized netlist and on the layout netlist alike, at the same cycle, and
``bench``, ``coverage``, ``mutants``, ``gatesim`` and the goal on the trigger
latency all stop on it. C0's RTL takes ECO 1's meaning of a ``THRESHOLD`` of 0
(``rtl/pfe_pt_vote.v``), while ``tb/`` at the merged commit 53eaed9 still
lacks ECO 1's bench and reference-model patches (``eco/bench.patch``,
``eco/model.patch``). A copy of ``tb/`` with both patches applied passes the
run on C0's RTL in the simulator, and the unpatched ``tb/`` fails it there as
in sign-off. The goal ``bench_accesses_per_cycle`` reads 1.999 against 2 in
the workload run on C0's RTL. Both belong to the RTL and bench and are not
changed by the layout.

4. Sign-off run G2
==================

Run G2 repeats G1 on layout C8, in the working build of commit 986da35, whose
``views/c0`` holds C8's views, and rewrote the ``pfe-c0`` rows of
``runs/signoff.csv``. It took 38 minutes.

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 278 s
   PASS  frozen       3 of 3 items passed, 353 s
   PASS  equiv        6 of 6 items passed, 525 s
   PASS  slack        36 of 36 items passed, 568 s
   PASS  rtl          7 of 7 items passed, 1241 s
   PASS  routing      6 of 6 items passed, 1496 s
   FAIL  gatesim      22 of 24 items passed, 1570 s
   PASS  ir           2 of 2 items passed, 1708 s
           drop/VDD 1.5739 % (at most 3), drop/VSS 2.4451 % (at most 3)
   PASS  drc          3 of 3 items passed, 2048 s
   FAIL  goals        3 of 5 items passed, 0 s
   SIGNOFF FAIL pfe-c0 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, goals;
   not applicable: lock, antenna, levels, record

Every check that the layout decides passed, ``crossings`` among them. What
fails is the bench's ``latency`` run on C0's RTL and the goal on the access
rate, as in G1 (section 3), on the RTL and on both netlists alike. The lock
of the specification was not beside the working build, so ``lock`` was not
applicable. The spare cells needed no entry in any check: ``structure``
found no unlisted constant output, latch or unread input, and ``equiv`` and
``rtl`` passed with the spare flops in the final netlist.

5. C0 against B0
================

The table gives B0's sign-off figures (run F8) beside C0's (run G2).

======================== ==================== ==============================
Figure                   B0 (F8)              C0 (G2)
======================== ==================== ==============================
Setup at SS, func        +20.3 ps             +33.8 ps
Setup at SS, shift       +130.4 ps            +182.8 ps
Hold at SS               +27.8 ps             +26.4 ps
Hold at FF               +8.3 ps              +10.2 ps
Worst hold path at FF    ``u_burst_queue.``   ``bank[1].u_bank.tag[3].``
                         ``pf_line1[8]`` to   ``u_ways.read_row[25]`` to
                         bank 0's             ``read_row[24]``, neighbours
                         ``count_channel0``   in one channel
                         ``[190]``, a stitch
                         from the north end
Longest stitch           297.6 um             50.6 um between scan elements
IR drop VDD, VSS         1.85%, 2.40%         1.57%, 2.45%
Clock skew, port skew    47.5, 13.0 ps        44.8, 14.1 ps
Cell area                15,292 um2           15,656 um2
Power at the workload    207.6 mW             208.8 mW
Synthesized cells        A0's netlist         83,066
Router, DRC violations   0, 0                 0, 0
======================== ==================== ==============================

The own checks on C8 all passed: utilization 63.66% with spares and 63.16%
without (band 62% to 66%), SLVT 22.27% of 104,864 cells, idle power 1.80% of
the workload's (0.7993 against 44.3952 mW), insertion delay at most 371.0 ps
at SS and 241.8 ps at FF on the rising edge in both modes, scan shift on 16
chains of 1,099 or 1,100 flops (17,599 scan flops), the four-state reset of
RTL and layout netlist, every spare group whole and fixed with the worst
reach 22.73 um (and 34.86 um without one group, which fails), the hand-off
views against the netlist, the manifest and the project's constraints, and
the layout netlist proved equal to the synthesized one, which equals the RTL,
with both planted faults found. The falling edge of ``clk_llc`` reaches
383.8 ps at SS on five rising-edge scan flop clock pins (four SDFHx1 and
SDFHx2 in RVT, one SDFHx4 in SLVT), no gate, latch or memory pin among them,
and is not judged (plan, section 8.1).

6. Five-row write queues, layout C9 and run G3
==============================================

Commit e045256 gives each footprint write queue a fifth row, since with four
the workload dropped 4 of 8,000 hit updates and read 1.999 accesses a cycle
against the goal of 2 (Parsnip-PFE Design Plan, section 14.1), and commit
05faa31 brings the bench's search for regions of one memory to the deeper
queue and ECO 1's threshold of 0 into ``tb/``. Synthesis then gives 83,796
cells with 17,812 registers. Run G3 is ``make signoff SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record CHECKS_THREADS=4`` in the working build of commit
ddc8afc. It laid out C9 from synthesis in 24 minutes with the flow of C8 and
no setting changed, and then ran ``make check-rules check-rules-bad``, the
sign-off run, the equivalence proofs and the own checks. ``make`` exited 2
after 4,086 s, on the sign-off run and on the planted fault of the layout
proof (section 7).

.. code-block:: text

   global route after repair   slow  setup WNS   -82.94 ps  TNS  -194.7 ps
   detailed route              slow  setup WNS   -16.43 ps  TNS   -16.4 ps
   after the ECO stage         slow  setup WNS     6.03 ps  hold WNS 21.72 ps
                               fast  setup WNS   257.47 ps  hold WNS 10.37 ps
   Router violations 0
   Decap cells 7402, 1521.2 um2, 1.080 um left free in every gap
   Spare groups 75, cells 975, area 126.8 um2
   Worst distance from a row point to a group middle 22.73 um
   SIGNOFF FAIL pfe-c0 (not signed off): 30 passed; failed: rebuilt;
   not applicable: antenna, levels, record

The fifth row adds 213 flops and their merge logic to the west region, and
the first global route reported 648 tracks of overflow on 579 gcell edges,
against 138 for C8's first route (C8's 127 is its route after repair). Of the
570 congested gcells that its report lists after repair, 568 lie between x =
146 and 190 um, over bank 0's footprint columns 4 and 5 and in channel C, 14 to
58 um west of the prefetch port's pins (section 9). Detailed routing left no
violation, and the ECO stage's setup and hold
repair on the extracted wires closed the 16.4 ps that routing left. The only
failure is ``rebuilt``: ``views/c0`` still held C8's views, and G3's differ in
the Liberty and SDC files, since the layout changed. Those views were kept
after G3 (commit 0b02b6a) and its record written to ``runs/signoff.csv``.
Every other check passed, among them ``bench`` 16 of 16, ``coverage``,
``mutants``, ``goals`` 5 of 5 (2.000 accesses and 1.002 lookups a cycle,
trigger to ``pf_valid`` 8 cycles, drain 32 cycles), ``faults`` 2 of 2,
``frozen`` 3 of 3 against B0, ``slack`` 36 of 36, ``electrical`` 13 of 13,
``ir``, ``drc`` and ``lvs``.

The sign-off command's slacks are +15.3 ps for setup at SS in func and
+123.5 ps in shift, +22.3 ps for hold at SS and +10.2 ps at FF, thinner in
setup than C8's +33.8 ps. Its IR drop is 1.73% on VDD and 2.43% on VSS.
The own checks all passed: the internal rules and their eight planted bugs,
the equivalence of layout netlist, synthesized netlist and RTL with both
planted faults found, scan shift on 16 chains of 1,113 or 1,114 flops
(17,812), the four-state reset, utilization 64.81% with spares (64.30%
without), SLVT 21.16% of 107,000 cells, insertion delay at most 349.4 ps at
SS and 228.9 ps at FF on the rising edge and 356.9 ps and 247.1 ps on the
falling edge with no pin over 380 ps, idle power 2.11% of the workload's
(0.9144 against 43.3515 mW), the views and the hand-off SDC, and the spare
groups with a worst reach of 22.73 um.

The worst path of each class in G3 is listed below with its cause.

================ ========== ======================================================= =====================================
Class            Slack (ps) Path                                                    Cause
================ ========== ======================================================= =====================================
Setup, func SS   +15.3      bank 0 ``key_pc[6]`` to bank 0 ``full_footprint[2]``    Full-tag compare of bank 0 across its
                                                                                    tag channels into the footprint
                                                                                    select, as in B0
Setup, shift SS  +123.5     ``u_cfg_endpoint.request_address[7]`` to                Configuration request into the
                            ``u_reg_block.counter[11][10]``                         counters, timed in shift with both
                                                                                    clocks at 100 MHz
Output, func SS  +124.5     ``u_burst_queue.pf_valid`` to ``pf_valid``              Port budget of 400 ps
Hold, SS         +22.3      bank 0 ``tag[5]`` read register to ``tag[4]``'s         Scan stitch between neighbours
                            scan input
Hold, FF         +10.2      ``u_acc_table.trigger_write1_data[26]`` to              Scan stitch between neighbours in
                            ``trigger_write1_data[23]``'s scan input                the accumulation table
================ ========== ======================================================= =====================================

The fix costs 2,590 cells and 376.9 um2 after synthesis, the second rows and
the fifth row of each write queue together (Parsnip-PFE Design Plan, section
14.7). The spare cells take 126.8 um2. The area recovered for them is the
1,053 um2 of rows below the accumulation column that C4 opened (section 2),
and the decap cells take 1,521.2 um2 of the free core, counted in neither
utilization nor the cell count.

The stitches of C9, read by ``scripts/scan_stitches.py`` from the final DEF,
add up to 71,171 um, 25 of them over 50 um. The longest between scan
elements is 163.3 um, in chain 6 from its lockup latch at the ``clk_cfg``
head (x = 219.0 um) to the first flop of its tail in the west region, and the
other 24 run between the ports and their chains. B0's longest stitch was
297.6 um. Hold at FF is no longer set by a stitch into bank 0.

7. Release runs F15 and F16
===========================

Run F15 is ``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release
CHECKS_THREADS=4`` on a clean checkout of commit 8315660 beside the lock of
the specification, with ``build/`` and ``HOME`` empty. It rebuilt C9 with
the same final timing as G3 and every kept view of ``views/c0`` byte for
byte, and the sign-off run with the release bars passed.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      11 of 11 items passed
   PASS  frozen       3 of 3 items passed
   PASS  goals        5 of 5 items passed
   PASS  faults       2 of 2 items passed
   PASS  record       39 of 39 items passed
   SIGNOFF PASS pfe-c0: 32 passed; not applicable: antenna, levels

The internal rules and their planted bugs, the equivalence proofs and every
own check passed too, but ``make`` exited 2 after 3,063 s. The planted fault
of the layout proof, ``tests/cases/equiv_fault.py``, swaps the inverter or
buffer that drives ``pf_valid``, and in C9 repair has left a half buffer
(``HB1xp67``) there, which the script did not take for a buffer:

.. code-block:: text

   python3 tests/cases/equiv_fault.py build/pnr/c0/final.v build/equiv/layout_fault/pfe.v
   build/pnr/c0/final.v: pf_valid has no inverter or buffer as its driver
   make[1]: *** [tools/equiv.mk:253: build/equiv/layout_bad/caught] Error 1

G3 had stopped on the same line. Commit fa8127f takes the half buffer for a
buffer, and ``make equiv-bad`` on C9 then found the fault (``NOT-EQUIVALENT
(exit 1)``, 1 difference in 47,679 compare points). Run F16 repeats F15 on
commit fa8127f. It exited 0 after 3102 s, with the same
verdict and every own check, the planted faults of both proofs included.

.. code-block:: text

   check-rules-bad: every planted bug caught by its rule
   SIGNOFF PASS pfe-c0: 32 passed; not applicable: antenna, levels
   equiv: build/pnr/c0/final.v equals build/synth/pfe.v, which equals the RTL
   equiv-bad: eqcheck found the planted fault of the layout netlist
   checks: all passed
   EXIT 0 after 3102 s

8. Not run or open
==================

- The failures of G1 and G2 on the bench and the access rate are closed by
  commits e045256 and 05faa31 (section 6).
- ``make ci`` was not run as a whole, since it takes more than the 8 threads
  that these runs had. Its C0 parts ran apart: the early run on C8's
  placement, the floorplan check, the layout checks and the pin comparison
  within G2, the spare check and its fault, and the equivalence proof.
- The decap cells have no Liberty view, so neither the idle-power check nor
  sign-off's ``power`` prices their leakage.
- No metal-only ECO was run on C0 (plan, section 7.14).

9. Global-route overflow of C9
==============================

This section reads the global-route overflow of layout C9 from the files that
run G3 wrote on commit ddc8afc in ``build/pnr/c0``, the build that release
2.0 (commit c08333f) records. They are the global-route and route logs, the
congestion reports of the first route and of the route after repair, the
region density report and the global-route DEF. C8's figures come from the
same files of layout C8 (commit 3284d94) in the working build that run G2
read. Runs F15 and F16 rebuilt C9's congestion reports and final DEF byte for
byte. No layout was run again for this section.

9.1 Figures
-----------

The figures of both layouts are listed below, stage for stage. Slacks are the
flow's own at SS, and the last row is sign-off's.

=========================================== ================== ==================
Figure                                      C8                 C9 (G3)
=========================================== ================== ==================
Overflow of the first global route          138 tracks on 136  648 tracks on 579
                                            edges              edges
Of it on M6, M2 and M4                      106, 17 and 1      397, 149 and 72
Overflow after repair                       127 tracks on 125  645 tracks on 612
                                            edges              edges
Gcells in the report after repair           120                570
Global-route wire length                    1,677,598 um       1,705,026 um
Violations in the first detailed iteration  16,674             21,934
Of them shorts on M6                        2,670              5,705
Router violations at the end                0                  0
Detailed route run time                     40 s               95 s
Setup, global route before repair           -152.6 ps          -232.8 ps
Setup, global route after repair            -21.6 ps           -82.9 ps
Setup, detailed route                       +16.7 ps           -16.4 ps
Setup, after the ECO stage                  +16.7 ps           +6.0 ps
Setup, sign-off (G2 and G3)                 +33.8 ps           +15.3 ps
=========================================== ================== ==================

Section 6 sets C9's 648 tracks on 579 edges against C8's 127. The first figure
is that of C9's first global route and the second that of C8's route after
repair. Stage for stage, C9 overflows by 648 tracks against 138 at the first
route and by 645 against 127 after repair, about five times as much.

9.2 Why the run went on
-----------------------

The flow stops at no overflow. Both global routes of
``flow/global_route.tcl``, the first one and the incremental one after repair,
run with ``-allow_congestion`` and write their congestion reports, which no
rule of the flow or of the make files reads. ``flow/route.tcl`` then routes in
detail within 64 iterations and 3,600 s (``flow/settings.tcl``), counts what a
check-only pass still finds and writes the count to
``reports/route_drc_count.rpt``, again without stopping. A layout is judged
after the flow, by sign-off's routing and drc checks and by the layout checks
of the CI run, which fail on a router violation.

The overflow is counted against the capacity that the layer adjustments of
``flow/settings.tcl`` leave, 90% of the M6 tracks and 70% to 80% of the other
layers' tracks. The global router's summary of both routes found free real
tracks on every overflowing edge. The detailed router began C9 with 21,934
violations, 8,753 of them spacing faults on M2 and 5,705 shorts on M6, and
reached 0 at its tenth iteration after 95 s, with no antenna violation and an
empty check-only report. The ECO stage routed 2,764 nets again and ended with
0 violations too, and G3 passed routing and drc. The overflow thus cost run
time and setup slack (section 9.5) and left the layout routable.

9.3 Place of the congested gcells
---------------------------------

The congested gcells, squares of 0.57 um, lie over bank 0's footprint columns
4 and 5 and in channel C. The table below counts them by place. The north
margin is the strip of 2.16 um between the core's north edge at y = 177.12 um
and the die edge.

======================================= ================= =========== ============
Place                                   x (um)            First route After repair
======================================= ================= =========== ============
Column 4, over its macros               146.18 to 162.90  89          95
Column 4, north margin                  146.18 to 162.90  30          24
Column 5, over its macros               163.13 to 179.85  320         355
Column 5, north margin                  163.13 to 179.85  47          41
Channel C, rows                         179.85 to 189.54  17          53
Elsewhere                                                 3           2
All                                                       506         570
======================================= ================= =========== ============

The reports list gcells, 506 for the first route and 570 after repair, while
the router's totals count gcell edges, 579 and 612.

Within the columns the gcells gather in two bands along the macros' pin
edges. After repair 114 lie between x = 146 and 152 um, on the west edge of
column 4, whose pins face channel B, and 396 between x = 168 and 180 um, on the
east edge of column 5, whose pins face channel C (plan, section 7.3). 480 of
the 570 lie north of y = 90 um. 534 are horizontal, that is east-west demand,
which over the macros only M6 can carry (plan, section 7.6), and M6 holds 397
of the first route's 648 tracks. The global router put the tightest spot of the
first route at (148.2, 143.6) um on column 4's west edge, at 132% of what
detailed routing can fill, and that of the route after repair at (176.7, 94.6)
um on column 5's east edge.

The prefetch port's 87 pins stand on the north edge between x = 203.92 and
242.32 um, over the east end of column 6, the centre and bank 1's first
column. No congested gcell lies in that span or in the centre (x = 206.26 to
227.83 um), and the congested gcells lie 14 to 58 um west of the nearest
pin. Section 6 places the gcells in the centre under the port's pins, which
the reports do not bear out. 41 of the 570 gcells carry a ``pf_`` net, all
but one of them in the north margin, where the ``pf_`` nets run from port
buffers placed far to the west to their pins.

The nets that recur most, in 25 or 26 of the 570 gcells each, join cells at
the north end of channel B (x = 140 to 145 um, y = 160 to 177 um) with cells in
channel C and in the centre. Five of them are listed below, with their pins'
places in um from the global-route DEF.

======================= ========================================================================
Net                     Pins
======================= ========================================================================
``pf_line0[5]``         Port buffer ``output265`` at (64.2, 175.2) in the west region, pin at
                        x = 207.38
``clknet_0__022085_``   Clock buffer at (138.5, 173.6), leaf buffers at (53.6, 175.5), (54.0, 174.7),
                        (216.6, 171.7) and (217.3, 172.3)
``_022399_``            Clock gate at (180.8, 176.8), leaf buffers at (145.0, 175.8) and
                        (207.3, 175.2)
``net7317``             Buffer at (144.3, 175.0), ``pending_pc[6]`` of arbiter 0 at
                        (144.0, 162.5) and of arbiter 1 at (220.3, 174.2), a gate at (212.2, 173.6)
``net19696``            Buffer at (143.2, 176.0), ``pending_footprint[54]`` of arbiter 0 at
                        (142.6, 141.8) and of arbiter 1 at (223.8, 176.6)
======================= ========================================================================

9.4 Placement of the centre's logic
-----------------------------------

Plan section 7.2 gives the centre the burst queue and output register at its
north end, the training queue, the bank arbiters, the sweep and the vote. C9's
placement, with C8's flow and settings, put much of this logic elsewhere. The
table below counts the cells of each unit by region in the global-route DEFs.
Synthesized gates lose their unit's name, so the counts hold registers and
kept cells alone, and bank 0 means its channels.

============================= ====== ====== ====== ====== ====== ====== ====== ======
Unit (named cells)            C8     C8     C8     C8     C9     C9     C9     C9
                              west   bank 0 centre bank 1 west   bank 0 centre bank 1
============================= ====== ====== ====== ====== ====== ====== ====== ======
Burst queue (1,826)           12     316    1,498  0      1,112  131    580    3
Vote (102)                    0      38     64     0      64     31     7      0
Training queue (746)          746    0      0      0      303    443    0      0
Bank arbiters (678)           116    335    114    113    0      270    316    92
Port buffers of ``pf_`` (87)  0      2      72     13     6      4      64     13
============================= ====== ====== ====== ====== ====== ====== ====== ======

In C9 most of the burst queue's registers and the vote lie in the west region,
the queue's with their median at x = 31.0 um, some 170 um west of the nearest
prefetch pin. The ``pf_`` nets and the links between channel B, channel C and
the centre therefore cross bank 0 along its north edge, where the bands of
section 9.3 lie. The fifth write-queue row added 213 flops to the west region
(section 6), which stood at 68.1% after repair against C8's 67.0%, while bank
0 rose from 60.7% to 63.5% and the centre fell from 65.6% to 64.9% (region
density reports). No file records why the placement moved the burst queue
west.

9.5 Setup
---------

Setup at SS is lower in C9 at every stage (section 9.1), by 80 ps before
repair, 61 ps after it and 33 ps after detailed routing, and the ECO stage
brought C9 back to +6.0 ps against C8's +16.7 ps. Sign-off read +15.3 ps in G3
against +33.8 ps in G2. G3's worst setup path starts at bank 0's ``key_pc[6]``
register, placed at (184.5, 176.6) um at the north end of channel C inside the
band, and ends at ``full_footprint[2]`` at (212.5, 45.9) um in the centre
(section 6). The files do not separate the delay of detours around the
congestion from that of the moved placement, so the share of the 18.5 ps that
the overflow took is not known.

9.6 Next base-layer stepping
----------------------------

The next base-layer stepping keeps the centre's logic in the centre. A
placement region over the centre's rows for the burst queue, the output
register, the vote and the bank arbiters, as plan section 7.2 assigns them,
would make a rule of what C8's placement gave the burst queue and the vote
without one (section 9.4). The flow has used no placement region so far
(``flow/place.tcl``), so this is untried.

Its first global placement runs routability-driven. ``flow/place.tcl`` runs
both global placements without that mode, which spreads cells where the
routing demand of their nets exceeds the tracks, and in C9 21% of the die
asked for more than detailed routing can fill after the first route.

The pins stay where they are. They are frozen against B0 (plan, section 7.11,
and sign-off's ``frozen`` check), and the congested gcells lie 14 to 58 um
west of the nearest prefetch pin, so spreading the pins would not reach them.

The layer adjustments stay too. M6 already keeps 90% of its tracks
(``flow/settings.tcl``), every overflowing edge had free tracks and the
detailed router ended with no violation, so a smaller adjustment would lower
the count without moving a wire. A density limit in the centre is not called
for either, since the centre holds no congested gcell and stood at 64.9%
after repair.

The run records give the overflow of the first route and of the route after
repair side by side for each layout, so that the figures of section 9.1 are
compared stage for stage.

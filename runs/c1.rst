..
   ==========================================================================
   c1.rst
   C1 steering runs K1, metal-only layout M1, budget M2 and sign-off S1
   ==========================================================================

==================================================
C1 Steering, Metal-only Layout and Sign-off Runs
==================================================

1. Runs
=======

C1 is C0 with the steering of a lone new region (Parsnip-PFE Design Plan,
section 15), built as a metal-only change on C0's final layout of release
2.0. The runs below were made in the working build. The layout runs read C0's
final layout of run G3, whose DEF has the digest that ``views/c0/manifest.txt``
gives (``a5cdca6e...``), and the metal-only stage checks that digest before it
starts. Figures are sign-off's where sign-off ran, else the flow's own at SS.

===== ======= ================================================== ==========================================================
Run   Commit  Command                                            Outcome
===== ======= ================================================== ==========================================================
K1    decd5fd ``make c1-candidates``                             C0, C1 and the two rejected rules, bench seed and seeds 1
                                                                 to 3, written to ``build/c1_candidates/figures.txt``
M1    32a361f ``make STEPPING=c1 finish``                        56 gates on 68 spare cells in 11 groups, routed with 0
                                                                 violations, setup -1,213.8 ps at SS (flow)
M2    d6407dc ``make STEPPING=c1 metal-budget``                  29 of the 59 steered loads need their value before the
                                                                 allocation plus the patch's own 95 ps
S1    ce7676c ``signoff run signoff/pfe_c1.toml -j 8``           SIGNOFF FAIL pfe-c1: 26 passed; failed: equiv, frozen,
                                                                 slack, electrical, record
N1    decd5fd ``make STEPPING=c1 check-mask-note``               only M2 to M7 and V1 to V6 differ from C0's GDS
S2    f030c8d ``make signoff-c1 SIGNOFF_FLAGS=--record           SIGNOFF OPEN pfe-c1 (not signed off): 27 passed; open:
              SIGNOFF_JOBS=8 CHECKS_THREADS=2``                  equiv, slack, electrical; not applicable: antenna, rebuilt,
                                                                 levels, record. Internal rules, planted bugs and mask
                                                                 note with its planted M1 shape passed
F17   7bef0a2 ``make signoff-c1 SIGNOFF_JOBS=12                  on a clean checkout after ``make signoff``: C1's final DEF
              CHECKS_THREADS=4``                                 equal to M1's (``98278ae4...``), SIGNOFF OPEN pfe-c1 (not
                                                                 signed off): 28 passed; open: equiv, slack, electrical,
                                                                 with the record compared. Exit 0 after 2,203 s
===== ======= ================================================== ==========================================================

The internal rules gave the same endings, drops and trainings in the five runs
of ``make check-rules`` on C1 with the RTL patch of commit d531e4a and with
that of commit 32a361f, which changes only which nets the retire engine and the
slot sides read. Layout M1 was rebuilt at commit ce7676c, whose stage also checks C0's digest,
to the same final DEF (``98278ae4...``). Run S1 read M1 with the frozen layers
of commit ce7676c, which still held M1 (section 7), and with the bench patch
and fault patches of the C1 bench, then not committed.

2. Ending causes
================

The generations ended in each window of run K1 are listed below by cause,
with the allocations that took the other port's slot.

================ ============== ======== ======= ======== ========== =========== =======
Window           Seed           Stepping Ended   Eviction Retirement Replacement Steered
================ ============== ======== ======= ======== ========== =========== =======
Workload         bench          C0         3,997    2,009      1,431         557       0
Workload         bench          C1         4,001    2,009      1,524         468     222
Workload         mean of 1 to 3 C0       4,003.3  2,004.3    1,406.7       592.3       0
Workload         mean of 1 to 3 C1         3,997  2,005.3    1,448.7         543   272.7
``allocation``   bench          C0           217       72         66          79       0
``allocation``   bench          C1           228       75         60          93       0
``allocation``   mean of 1 to 3 C0         218.7       74         62        82.7       0
``allocation``   mean of 1 to 3 C1           219       78       56.7        84.3       0
``region_burst`` bench          C0           206       74         66          66       0
``region_burst`` bench          C1           206       76         65          65       1
================ ============== ======== ======= ======== ========== =========== =======

The replacements are listed below by the two slots of their search cycle. A
lone replacement is one of a cycle with one new region. "Free" means that the
other port's slot held a free entry outside the macros of the next two retire
reads, "read macro" that it held a free entry in one of those macros, and
"none free" that it held no free entry. Finding C11's class, a lone new region
beside a free slot, is the sum of the columns "Lone, free" and "Lone, read
macro".

================ ============== ======== =========== ===== ========== ========== =======
Window           Seed           Stepping Replacement Lone, Lone, read Lone, none Two new
                                                     free  macro      free       regions
================ ============== ======== =========== ===== ========== ========== =======
Workload         bench          C0               557   219        216        117       5
Workload         bench          C1               468     0        287        181       0
Workload         mean of 1 to 3 C0             592.3   246      239.3        107       0
Workload         mean of 1 to 3 C1               543     0      323.3      219.7       0
``allocation``   bench          C0                79     0          3          3      73
``allocation``   bench          C1                93     0          0          1      92
``allocation``   mean of 1 to 3 C0              82.7     0        2.3          4    76.3
``allocation``   mean of 1 to 3 C1              84.3     0        1.3        4.3    78.7
``region_burst`` bench          C0                66     2          1          0      63
``region_burst`` bench          C1                65     0          2          0      63
================ ============== ======== =========== ===== ========== ========== =======

C1 removes the class that it targets: no replacement is left beside a free
slot outside the read macros. Only part of that class leaves the
replacements, however. In the workload at the bench's seed 219 such
replacements go and 222 allocations are steered, but the replacements beside
a free slot in a read macro rise from 216 to 287 and those with no free slot
from 117 to 181, so the total falls by 89, or 16%. Over seeds 1 to 3 it falls
by 8%. In the bursts nearly every replacement comes from a cycle with two new
regions, which the rule leaves alone, and C1 steers at most one allocation in
these windows. Their differences come from the state in which the burst
starts, since the final burst of ``allocation`` follows a search whose length
depends on the design.

3. Training
===========

The training drops by reason and the trainings are listed below. "Refused"
counts the replacement records not admitted at the ending queue's mark of
13. A generation whose footprint holds only its trigger line is read and
discarded, neither trained nor dropped.

================ ============== ======== ======= ============ ============== ======= ============
Window           Seed           Stepping Refused Ending queue Training queue Trained Lone trigger
                                                 full         full                   line
================ ============== ======== ======= ============ ============== ======= ============
Workload         bench          C0           227            1            437   1,212        2,120
Workload         bench          C1           171            4            454   1,211        2,161
Workload         mean of 1 to 3 C0           226          3.7          193.3 1,477.7      2,102.7
Workload         mean of 1 to 3 C1           213            4          192.7   1,483      2,104.3
``allocation``   bench          C0            57            0             25      68           67
``allocation``   bench          C1            65            0             15      62           86
``allocation``   mean of 1 to 3 C0          53.7            0             22    66.3         76.7
``allocation``   mean of 1 to 3 C1            54            0           25.3    72.3         67.3
``region_burst`` bench          C0            46            0             20      69           71
``region_burst`` bench          C1            46            0             19      70           71
================ ============== ======== ======= ============ ============== ======= ============

The trainings do not follow the replacements. In the workload at the bench's
seed C1 refuses 56 fewer replacement records, so it reads 57 more ended
generations than C0 (3,826 against 3,769, the endings less the refused records
and the ending queue's drops). Of these 57, 41 hold only their trigger line
and are discarded, 17 meet a full training queue, and one fewer is trained.
The training queue drains at the pattern table's training rate (Design Plan,
section 6.2), which holds the trainings near 1,211 at this seed and near
1,480 at seeds 1 to 3 whatever the steering. C1 changes which generations
end by replacement and how many of their records are refused, not the number
trained.

4. Seeds
========

The workload's figures at each seed are listed below, C0 beside C1.

======== ===== ========== ========== =========== =========== ========== ========== ======= =======
Window   Seed  Retirement Retirement Replacement Replacement Lone, none Lone, none Trained Trained
               C0         C1         C0          C1          free C0    free C1    C0      C1
======== ===== ========== ========== =========== =========== ========== ========== ======= =======
Workload bench      1,431      1,524         557         468        117        181   1,212   1,211
Workload 1          1,452      1,576         594         457        106        151   1,485   1,480
Workload 2          1,381      1,284         585         676        110        318   1,491   1,487
Workload 3          1,387      1,486         598         496        105        190   1,457   1,482
======== ===== ========== ========== =========== =========== ========== ========== ======= =======

At seed 2 C1 replaces 91 generations more than C0, not fewer. Its retirements
fall by 97 and its lone replacements with no free slot rise from 110 to 318,
while only 23 head reads in that run were held by a steered trigger write.
The cause was not traced further. The replacements of Design Plan, section
15.2, fall by 16% at the bench's seed and by 8% on the mean of seeds 1 to 3,
but not at every seed.

5. Rejected steering rules
==========================

The workload's figures of the four steering rules are listed below. "Head
held" counts the cycles in which the head record's retire read was held by a
trigger write of the same cycle, and "by steered write" those in which that
write was a steered allocation's. Rule ``steer`` judges each run against C1's
rule.

================ ============== ======= ========= ========== ========== =========== ========== ======= ======= ==========
Steering rule    Seed           Steered Head held By steered Retirement Replacement Lone, none Refused Trained Rule steer
                                                  write                             free
================ ============== ======= ========= ========== ========== =========== ========== ======= ======= ==========
C0 (none)        bench                0     1,143          0      1,431         557        117     227   1,212 n/a
C1               bench              222     1,205         18      1,524         468        181     171   1,211 PASS
Free slot always bench              875     1,359        311      1,024         987        982     452   1,232 FAIL
Head record only bench              564     1,262        146      1,240         749        556     294   1,220 FAIL
C0 (none)        mean of 1 to 3       0     1,182          0    1,406.7       592.3        107     226 1,477.7 n/a
C1               mean of 1 to 3   272.7   1,211.7         20    1,448.7         543      219.7     213   1,483 PASS
Free slot always mean of 1 to 3     860     1,374      294.3      1,079       935.7      925.7   455.7   1,436 FAIL
Head record only mean of 1 to 3     567     1,287        137    1,249.3         761      564.7   329.3   1,464 FAIL
================ ============== ======= ========= ========== ========== =========== ========== ======= ======= ==========

Steering in every case raises the replacements from 557 to 987. The macro
with free entries is often the macro of a coming retire read, and a trigger
macro has one port, so a steered trigger write holds that read back: 311 of
the 1,359 held head reads were held by a steered write. Retirements fall from
1,431 to 1,024, fewer entries come free, and lone new regions find no free
entry in either slot (982 replacements against C0's 117). Testing the head
record alone still leaves 146 head reads held by steered writes, because the
test is made in the search cycle and the write one cycle later, when the
record behind the head may have moved up, and it ends at 749 replacements.
C1 tests both records and leaves 18. The trainings of all four stay between
1,211 and 1,232 at the bench's seed, for the reasons of section 3.

6. Metal-only layout M1
=======================

``flow/eco_c1.tcl`` read C0's final database, took 68 spare cells off their
groups' tie nets, moved 59 load pins of C0 to the patch's outputs, and routed
the 113 touched nets again in M2 to M7 between an incremental global route and
a detailed route. The figures of run M1 and of its sign-off run S1 are listed
below.

======================================== ================================================
Figure                                   M1 (flow) and S1 (sign-off)
======================================== ================================================
Spare cells used                         68 of 975, in 11 of 75 groups
Cells used by master                     AO22x1 10, AOI21x1 3, INVx1 18, NAND2x1 9, NOR2x1
                                         11, OAI21x1 9, XOR2x1 8
Cells added, removed, resized or moved   0, 0, 0 and 0 (flow's count, ``c1_count.rpt``)
Nets routed again                        113
Router and DRC violations                0 and 0 (S1 ``routing``, ``drc``)
Setup at SS, func                        -1,213.8 ps (flow), -1,172.7 ps (S1), 59 endpoints
Setup at TT and FF, func                 -436.6 and -44.5 ps (S1)
Hold at SS and FF                        +21.7 and +10.4 ps (flow)
Slew over 320 ps                         79 pins at SS, 16 at TT (S1 ``electrical``)
Synthesized cells of C1's RTL            84,898 (S1 ``size``)
Accesses and lookups a cycle             2 and 1 in run ``workload`` (S1 ``bench``)
======================================== ================================================

Sign-off's worst path at SS starts at ``slot_b_replace``, whose output now
drives wires to three spare groups, and runs through eight spare cells in
five groups before C0's logic of the replacement records, ending at
``event_replace_drop[0]``. The spare cells are single-strength, and each drove
10 to 37 fF of wire, for 110 to 320 ps a stage and slews up to 573 ps.

The picture below shows the metal that M1 adds to C0 on M2 to M7 and V1 to
V6, in red over the die's outline (``make picture-c1``, written by
``scripts/patch_picture.py`` and reduced to 960 pixels wide). Most of it lies
in the west region, from the slot flops out to the spare groups and to the
update registers, and the few short pieces elsewhere are nets that the
incremental global route moved around the congestion that the patch's nets
left.

.. image:: ../doc/images/c1_patch_metal.png
   :width: 960

The spare map of M1, written by ``scripts/spare_map.py`` with a column of used
cells and kept as ``runs/c1_spares.tsv``, gives the reach of what is left. Every row point lies within 60.47 um of a whole group,
against 22.73 um in C0, and the unused cells of each master within the
distances listed below.

============ ======== =========================
Master       Cells    Worst distance to a
             left     cell left (um)
============ ======== =========================
AO22x1       65       56.27
AOI21x1      72       37.43
BUFx2        75       22.93
INVx1        132      44.17
NAND2x1      66       53.84
NOR2x1       64       60.44
OAI21x1      66       53.84
XOR2x1       67       53.56
SDFHx1       150      22.24
TIEHIx1      75       22.85
TIELOx1      75       22.85
============ ======== =========================

7. Metal-only checks
====================

Run S1 passed ``frozen``'s base layers, pins and outline: no cell was added,
removed, resized or moved, fill and decap cells included. Run S2, with the
frozen layers of commit decd5fd, passed all 7 items with 0 changes, and counted
0 cells added, removed, resized and moved and 411 nets rerouted, against the
113 that the stage routed again, since the router also moved their
neighbours. It failed the
layer item of M1 on 201 changes, all V1 vias new at cell pins, since each pin
that the change reaches is an M1 shape joined by a new V1 via, which the check
counts on M1. The GDS layer note of run N1 (``scripts/gds_layer_diff.py``)
reads the M1 layer of C1's GDS as equal to C0's, and lists the layers below
as changed, all in M2 to M7 and V1 to V6.

===== ===== ================= =================
Layer Name  Polygons removed  Polygons added
===== ===== ================= =================
20/0  M2    351               768
21/0  V1    253               324
25/0  V2    537               1,176
30/0  M3    377               884
35/0  V3    279               679
40/0  M4    289               641
45/0  V4    244               662
50/0  M5    259               631
55/0  V5    240               647
60/0  M6    163               840
65/0  V6    111               1,067
70/0  M7    55                518
===== ===== ================= =================

The note itself, as ``make STEPPING=c1 check-mask-note`` wrote it, is kept as
``runs/c1_mask_note.tsv``.

The frozen layers of ``signoff/pfe_c1.toml`` are therefore V7, M8, V8 and M9
from commit decd5fd on, and plan section 7.14 gives the reason for M1.

The stage's own check of C0's digest was seen to fail once: with a copy of
``views/c0/manifest.txt`` that holds another digest for ``pfe.def``, given as
``METAL_RELEASED``, ``make STEPPING=c1`` stopped before the layout script with
``FAIL build/pnr/c0/final.def is not c0's released final DEF``.

8. Equivalence
==============

Sign-off's ``rtl`` check passed on M1, with 15 of 57,527 compare points, the
free-entry counts of the retire engine, resting on 20,000 random cycles. Its
``equiv`` check against C1's synthesized netlist left 8 of 17,817 registers
undecided, free-entry counts too, and so failed. The project's proof of the
layout netlist against C1's synthesized netlist, with registers paired by
name, found one difference, at ``u_cfg_endpoint.state[0]``, whose register
synthesis of C1's RTL keeps inverted against C0's. The synthesis of C1 redraws
the whole design, so its register encodings need not be C0's, and a metal-only
layout keeps C0's.

Proved against C1's RTL directly, with the hints of C1's synthesis, the
layout netlist got no answer in either mode of the checker within 1,800 s:
in the mode that lets the netlist start in any state the checker found no
relation between the registers, and in the mode that starts from both resets
its search ran out of time (``build/c1/equiv/layout_rtl`` and
``layout_rtl_reset``, with the job of ``make equiv`` and the mode changed by
hand, not kept as a target). No proof of the trial stands, so no planted difference was run against
one.

9. Not run or open
==================

- The metal-only change misses setup by 1,172.7 ps at SS, and the slew limit
  at 95 pins.
- The project's equivalence proof of the trial's layout netlist has no answer
  (section 8), and sign-off's ``equiv`` leaves 8 registers undecided. Section 15.7 of the plan gives why it can't fit, and release
  2.1 is not made.
- The record row of pfe-c1 is not written, so S1 failed ``record``.
- The rise of C1's replacements at seed 2 (section 4) is not explained.
- Rule ``steer`` accepts either slot where a read macro is unknown. No run
  reached that case, and no directed run from power-up makes it (Design
  Review, finding E1). ``make STEPPING=c1 check-rules RULES_RUNS="power_up
  steer"`` on commit c9a127e, in the four-state simulator, also counted 0
  allocations undecided by an unknown read macro (387 and 690 allocations);
  its verdict fails only on ``trained_content``, which run ``steer`` does not
  exercise.
- The hold figures of M1 are the flow's; S1 passed ``slack`` for hold.

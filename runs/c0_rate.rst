..
   ==========================================================================
   c0_rate.rst
   C0 sustained rate and scan enable, runs K2, H1, H2, G4, F18
   ==========================================================================

=========================================================
C0 Sustained Rate and Scan Enable, K2, H1, H2, G4 and F18
=========================================================

1. Runs
=======

Two faults of C0 as released in 2.0 are mended in one new layout of C0: hit
updates dropped at the sustained rate, and ``scan_en`` timed in no mode. The
runs below were made in the working build at 4 threads up to global route and
8 for detailed routing and the repair after it, as for C0's earlier layouts.

===== ======= ================================================ ====================================================
Run   Commit  What was run                                     Outcome
===== ======= ================================================ ====================================================
K2    1d8613c ``make check-sustain`` and ``make check-rules``  0 hit updates dropped in 24 runs of 150,000 cycles,
              on seeds 1 to 12, against d8774cd                against 1 to 4 in 14 of 24 on release 2.0's RTL
H1    d8774cd Layout of the first form of the filling term,    Setup +55.7 ps at SS, hold in shift -24.1 ps at SS
              uncommitted, with the shift SDC of 9c44eb5       on 4 ``scan_en`` paths (sign-off run T1)
H2    9c44eb5 Layout with the filling term of 1d8613c and      Setup +30.6 ps at SS, hold +11.2 ps at FF, all 36
              ``scan_en`` freed for the hold repair            slack items passed
G4    19b9745 ``make signoff SIGNOFF_FLAGS=--record`` on H2    ``SIGNOFF PASS pfe-c0: 31 passed``, own checks
                                                               passed, record written
F18   132ffb0 ``make signoff SIGNOFF_FLAGS=--release`` on a    ``SIGNOFF PASS pfe-c0: 32 passed``, H2 rebuilt
              clean checkout beside the lock                   byte for byte, own checks passed
===== ======= ================================================ ====================================================

2. Hit updates dropped at the sustained rate
============================================

The Interface, section 3.4, gives two accesses and one lookup a cycle as the
sustained rates. The sign-off bench's workload window is 4,000 cycles long and
prints its rate to three decimals, so a drop or two reads as 2.000. Run
``sustain`` (Parsnip-PFE Verification, section 3) holds the rate for 150,000
cycles with a new region on ``acc0`` in every cycle and ``acc1`` hitting the 15
regions before it. On release 2.0's RTL (commit d8774cd) it dropped hit
updates on 6 of 12 seeds at 96 entries and 8 of 12 at 64.

======== ===== ========================================================= ================
RTL      Size  ``UPDATE_DROPS`` on seeds 1 to 12                         Seeds with drops
======== ===== ========================================================= ================
d8774cd  96    1, 0, 0, 1, 0, 1, 4, 4, 0, 0, 2, 0                        6
d8774cd  64    1, 1, 2, 0, 0, 1, 2, 0, 2, 0, 1, 3                        8
1d8613c  96    0 on every seed, ``ACCESSES`` 299,999                     0
1d8613c  64    0 on every seed, ``ACCESSES`` 299,999                     0
======== ===== ========================================================= ================

The allocator ranked the macros by a free entry, then away from the macros of
the next two retire reads, and only then by the emptiest footprint write
queue. Every macro keeps 17 or more free entries in this workload, so the
retire-read terms decided nearly every offer. While the next two reads named
the same two macros, every new region went to the third, and ``acc1``'s hits
to the regions just opened followed it there. That macro's queue then took an
allocation row and a hit update a cycle and wrote one, and the hit update
found no slot at the sixth row.

The filling term (Parsnip-PFE Design Plan, section 5.2) passes over a macro
whose queue holds four rows, or three while it holds a slot of the cycle.
Four other forms were run on the same seeds first, the two below among them.
The term at three rows alone,
above the retire-read terms, held run ``sustain`` at 0 drops but ended run
``region_burst`` with 72 replacements and 63 to 67 trainings on every seed,
against 66 and 68 or 69, since it also changed offers where no queue was at
risk. The term at four rows alone still dropped on 5 of 12 seeds at 96 entries
and 9 of 12 at 64, since an allocation ranked at four rows lands two cycles
later. The form kept changes an offer only where the queue could overflow.

The windows of the Design Plan, section 14.6, measured again by ``make
check-rules`` at the bench's seed are listed below.

=================== ======= ===== ======== ========== =========== ======= ============ ==============
Window              RTL     Ended Eviction Retirement Replacement Trained Not admitted Training queue
                                                                                       full
=================== ======= ===== ======== ========== =========== ======= ============ ==============
Workload            d8774cd 3,997 2,009    1,431      557         1,212   227          437
Workload            1d8613c 4,002 2,012    1,570      420         1,217   189          443
``allocation``      d8774cd 217   72       66         79          68      57           25
``allocation``      1d8613c 233   78       56         99          58      67           20
``region_burst``    d8774cd 206   74       66         66          69      46           20
``region_burst``    1d8613c 206   74       66         66          69      46           20
=================== ======= ===== ======== ========== =========== ======= ============ ==============

The final burst of run ``allocation`` trains 10 fewer at the bench's seed. It
follows a search whose length depends on the allocator, so the two rows are
not the same sequence of regions, and over seeds 1 to 12 it trains 70.6 on
average against 67.8. The workload window trains 1,482.8 against 1,488.2 over
the same seeds, between 1,429 and 1,532 against 1,433 and 1,525, with 639.8
replacements against 594.2. The ending queue was full for 5 records in the
workload window, against 1. Sign-off's bench runs the workload in its own
simulator, whose window G4 reads as 1,204 trainings against the 1,214 of G3.

A review of the term (Parsnip-PFE Design Review, findings F1 to F5) found one
case that it does not hold. Where one memory alone has free entries, a free
entry ranks ahead of the filling term, so that memory keeps taking the new
regions, and the review's port-level probe dropped 10 hit updates in 3,000
cycles at 96 entries with ``acc1`` hitting that memory's older regions. With
the filling term ranked first, the probe dropped none, but the workload window
at the bench's seed had 569 replacements and 1,209 trainings. The rank was
kept, and the Design Plan, section 5.2, states the limit.

3. ``scan_en`` timing
=====================

The shift constraints held ``scan_en`` at 1 and the functional ones at 0, with
no input delay, so no path from the port was timed in any mode. Shift mode
now leaves it free with the shift budget of every port. Sign-off run T1
(``--only slack,electrical``) on layout H1, which had been repaired with the
old constraints, read:

.. code-block:: text

   fail hold/shift/SS: -0.024105 ns (at least 0), scan_en to
     u_pattern_table.bank[1].u_bank.count_channel2[56]$_DFFE_PP_/SE;
     4 of 62616 endpoints miss, by 0.09595 ns in all
   fail hold/shift/FF: -0.017661 ns (at least 0), scan_en to
     u_pattern_table.bank[1].u_bank.count_channel1[41]$_DFFE_PP_/SE

Repair had driven those flops from ``scan_en`` through two inverters, 20 ps
after the mean clock arrival, while their own clock arrived 27 ps after it. The
layout's hold repair after the tree, at global route and in the repair rounds
after routing now frees ``scan_en`` with the earliest arrival of its budget
(``repair_hold`` in ``flow/setup.tcl``). On H2 the ``scan_en`` paths read, in
sign-off run G4:

====== ================ ===========================================================
Corner Hold (ps)        Setup (ps)
====== ================ ===========================================================
SS     +138.4           +2,282.4, to the test enable of ``clockgate$_2189``
TT     +88.1            +3,158.1
FF     +52.0            +3,621.5
====== ================ ===========================================================

The worst hold at FF runs to ``u_pattern_table.bank[1].u_bank.tag[7]`` in every
corner. The tree had 920 buffers up to 17 deep at placement. Functional paths
are now timed in shift at its period too, so the shift mode times 105,110
endpoints in G4 against 84,642 in G3.

4. Layout H2
============

H2 is C0's floorplan, spare and decap cells and scan stitch, laid out from the
new netlist: 84,529 cells after synthesis, 84,108 without buffers and ties,
and 17,812 registers. Its first global route overflowed by 36 tracks on 33
gcell edges, and 28 tracks on 27 edges after repair, against C9's 648 and 645,
so the congestion over bank 0's columns that runs/c0.rst, section 9, records
did not recur in this placement. No change of the floorplan or the placement
was made for it. Detailed routing and the repair after it left 0 violations.
The flow's own figures at SS were +20.5 ps setup and +29.6 ps hold.

5. Sign-off run G4
==================

``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record CHECKS_THREADS=4`` in
the working build of commit 19b9745, on layout H2, with the views of H2 kept
first:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 484 s
   PASS  frozen       3 of 3 items passed, 368 s
   PASS  rtl          7 of 7 items passed, 976 s
   N/A   record       37 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pfe-c0: 31 passed; not applicable: antenna, levels, record

===================================== ============================ ============================
Figure                                G3, C0 of release 2.0        G4, layout H2
===================================== ============================ ============================
Setup at SS, func and shift           +15.3 ps, +123.5 ps          +30.6 ps, +139.0 ps
Hold at SS and FF                     +22.3 ps, +10.2 ps           +28.8 ps, +11.2 ps
Insertion delay at SS, rising edge    349.4 ps                     377.5 ps
Static IR drop, VDD and VSS           1.73%, 2.43% (est.)          1.75%, 2.41% (est.)
Utilization with spare cells          64.81%                       64.50%
SLVT share                            21.16%                       17.81%
Idle standard-cell power              2.11%                        1.77%
Cells after synthesis                 83,834                       84,529
Accesses and lookups a cycle          2.000, 1.002                 2, 1
===================================== ============================ ============================

The internal rules, check-sustain and its planted fault, the equivalence
proofs with their planted faults, and every own check passed. The insertion
delay of 377.5 ps at SS stays 2.5 ps under the limit, against 30.6 ps in G3.
On the falling edge, which no cell of C0 uses, 229 clock pins read over 380
ps, up to 396.8 ps: 228 rising-edge scan flops and one ``fakeram_256x64``,
whose Liberty view has rising-edge arcs alone.

6. Release run F18
==================

``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release CHECKS_THREADS=4`` on a
clean checkout of commit 132ffb0 in a folder beside the specification's lock,
with ``build/`` and ``HOME`` empty and only ``PATH``, ``FLOW_HOME`` and
``PYTHON_EXE`` set, exited 0 after 2,790 s. Its final DEF has H2's digest
(8a87c411...). Its report gives every figure of G4's report again, the RTL
simulation's run time aside, and the record check compared them with G4's.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  record       39 of 39 items passed, 0 s
   SIGNOFF PASS pfe-c0: 32 passed; not applicable: antenna, levels
   check-sustain caught the planted fault: 6 of 6 runs dropped hit updates
   checks: all passed

CI, ``.ci/run`` in a clean clone with an empty ``HOME`` and only ``PATH``,
passed in 795 s on commit 85e16a6 and in 857 s on commit c77c8dc.

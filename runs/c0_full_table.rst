..
   ==========================================================================
   c0_full_table.rst
   C0 hit updates with the table full, runs K3 to F19
   ==========================================================================

=======================================================
C0 Hit Updates with the Table Full, K3, K4, H3, G5, F19
=======================================================

1. Runs
=======

Release 2.2 dropped hit updates at two accesses a cycle wherever one footprint
memory alone had free entries (Parsnip-PFE Design Review, finding F1), which is
the usual state of a full accumulation table. Release 2.3 ranks the
allocator's filling term first and is laid out again as layout H3. The runs
are listed below. The layout and sign-off runs were made in the working build
at 4 threads up to global route and 8 for detailed routing and the repair
after it, as for C0's earlier layouts.

===== ======= ================================================ ====================================================
Run   Commit  What was run                                     Outcome
===== ======= ================================================ ====================================================
K3    ce925c4 Probe: run ``sustain`` changed by                Release 2.2 dropped hit updates in 78 of 96 runs
              ``runs/k3_probe.patch``, 512 runs of 150,000     with the table full, release 2.3 in none of 128
              cycles on four allocators
K4    ce925c4 ``make check-rules``, at the bench's seed and    All rules passed. Figures of Design Plan, section
              with ``RULES_DEFINES=+seed=N`` for seeds 1 to 12 14.6
H3    de7f509 Layout of release 2.3's RTL, ``make synth``,     Setup +58.7 ps at SS, hold +10.2 ps at FF, slack,
              ``make finish gds views``                        clocks and electrical passed (sign-off run T2)
G5    2890f17 ``make signoff SIGNOFF_FLAGS=--record`` on H3    ``SIGNOFF FAIL pfe-c0``: 29 passed, ``mutants`` and
                                                               ``rebuilt`` failed, record written
T3    ca186db ``signoff run --only mutants,bench,coverage``    Mutants 26 of 30 (86.7%) and 20 of 20, bench and
              with run ``meetings`` strengthened               coverage passed
F19   c7ccb42 ``make signoff SIGNOFF_FLAGS=--release`` on a    ``SIGNOFF PASS pfe-c0: 32 passed``, H3 rebuilt
              clean checkout beside the lock                   byte for byte, own checks passed
===== ======= ================================================ ====================================================

2. Probe K3
===========

The probe is run ``sustain`` of commit 1696e39's bench with
``runs/k3_probe.patch`` applied. The patch adds two plusargs. ``+age=N``
sends the eviction notice of each region N cycles after it opened, and
``+age=0`` sends none. ``+swap=1`` puts each cycle's new region on a random
port and the hit on the other, where the run otherwise keeps the new region
on ``acc0``. It also drops the run's last notices and its check of early
endings, since with the table full generations end before their notices, and
its lookup checks then fail on reopened regions, so only ``UPDATE_DROPS`` is
read. Each run is 150,000 cycles at two accesses a cycle, with the size set
by ``tb/pfe_tb_size.sv``, for example:

.. code-block:: text

   poppy sim RTL models tb/pfe_ref_model.sv tb/pfe_tb.sv tb/pfe_tb_size.sv \
     --top pfe_tb --top pfe_tb_size -G ENTRIES=96 --threads 1 \
     +test=sustain +seed=1 +age=87 +swap=0 +period_ns=0.8928

Four allocators ran on seeds 1 to 8 at 96 and 64 entries: release 2.2's
(commit 1696e39), release 2.3's (ce925c4), and two other forms of the rank
that were judged and rejected. One ranks the filling term first for the best
slot alone and keeps release 2.2's order for the other slot, and the other
ranks it first only in a cycle after exactly one port allocated. The table
gives, for each case, the runs of 8 that dropped hit updates, with the drops
of all 8 in brackets. An age of 16 is run ``sustain``'s own workload.

==== ===== ======== ============ ============ ============ ===========
Size Age   New      Release 2.2  Best slot    After a lone Release 2.3
           region                alone        allocation
==== ===== ======== ============ ============ ============ ===========
96   16    acc0     0            0            0            0
96   16    random   0            0            0            0
96   none  acc0     1 (1)        0            0            0
96   none  random   5 (9)        8 (20)       8 (18)       0
96   87    acc0     8 (87)       0            0            0
96   87    random   8 (45)       8 (47)       7 (38)       0
96   96    acc0     8 (39)       0            0            0
96   96    random   8 (48)       8 (30)       8 (23)       0
64   16    acc0     0            0            0            0
64   16    random   0            0            0            0
64   none  acc0     2 (2)        0            0            0
64   none  random   6 (8)        7 (12)       6 (11)       0
64   55    acc0     8 (55)       0            0            0
64   55    random   8 (30)       8 (31)       8 (33)       0
64   64    acc0     8 (20)       0            0            0
64   64    random   8 (35)       7 (24)       8 (32)       0
==== ===== ======== ============ ============ ============ ===========

The two rejected forms keep a free entry ahead of a filling queue for the
slot that the allocator expects to go unused, and that slot is taken whenever
the new region comes on the other port than the one predicted. Both drop hit
updates in most runs with the new region on a random port, so release 2.3
ranks the filling term first for both slots.

3. Windows of Design Plan, section 14.6, run K4
===============================================

``make check-rules`` ran on commit ce925c4 at the bench's seed and, with
``RULES_DEFINES=+seed=N`` and its own ``RULES_DIR``, on seeds 1 to 12. Every
rule passed in every run, and ``make check-rules-bad`` caught every planted
bug. The trainings of each window are listed below against release 2.2's
(commit 1d8613c, Design Plan, section 14.6, as it stood for that release).

=================================== =========== ===========
Figure                              Release 2.2 Release 2.3
=================================== =========== ===========
Workload, bench's seed, trained     1,217       1,209
Workload, bench's seed, replaced    420         569
Workload, seeds 1 to 12, trained    1,482.8     1,478.3
Workload, seeds 1 to 12, replaced   639.8       551.5
``allocation`` burst, bench's seed  58          71
``allocation`` burst, seeds 1 to 12 70.6        73.3
``region_burst``, bench's seed      69          65
``region_burst``, seeds 1 to 12     68.7        67.4
=================================== =========== ===========

The workload's trainings by seed, release 2.2 first, were 1,452 and 1,443,
1,512 and 1,483, 1,448 and 1,474, 1,518 and 1,507, 1,503 and 1,501, 1,495 and
1,480, 1,480 and 1,458, 1,429 and 1,427, 1,484 and 1,525, 1,509 and 1,515,
1,532 and 1,490, and 1,431 and 1,436, so the differences run from -42 to +41.
Run ``region_burst`` trains 64 to 70 on release 2.3 against 68 or 69, and its
bench's seed reads 4 fewer. Both are listed as misses in the README and in
Parsnip-PFE Releases, section 10.5.

4. Layout H3
============

H3 is C0's floorplan, spare and decap cells and scan stitch, laid out with
H2's flow and settings from the netlist of release 2.3's RTL: 83,725 cells
after synthesis, 83,506 without buffers and ties, and 17,812 registers. Its
first global route overflowed by 108 tracks on 107 gcell edges, and by 91 on
91 after repair, all within their tracks before the router's reserve.
Detailed routing and the repair after it left 0 violations. The flow's own
figures at SS were +52.9 ps setup and +27.3 ps hold, and +10.5 ps hold at FF.
Sign-off run T2 (``signoff run signoff/pfe.toml -D stepping=c0 --only
slack,clocks,electrical``) passed its three checks, with +58.7 ps setup at SS
and +10.2 ps hold at FF. The spare map equals H2's, byte for byte.

5. Sign-off run G5
==================

``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record CHECKS_THREADS=4`` in
the working build of commit 2890f17, on layout H3. A first start on commit
de7f509 was stopped when the bench did not build for the gate-level, mutant
and activity runs, since run ``full_table`` read the design's ``ENTRIES``
parameter, and commit 2890f17 takes the size from the sizing top instead. The
kept views were still H2's.

.. code-block:: text

   FAIL  rebuilt      2 of 11 items passed, 1 s
   PASS  slack        36 of 36 items passed, 479 s
   FAIL  mutants      1 of 2 items passed, 1259 s
           fail all: 83.333 % (at least 85), 25 of 30 caught
   PASS  clocks       16 of 16 items passed, 1498 s
   N/A   record       37 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL pfe-c0 (not signed off): 29 passed; failed: mutants, rebuilt;
     not applicable: antenna, levels, record

The internal rules and their planted bugs, ``check-sustain`` and both planted
faults, the equivalence proofs with their planted faults, and every own check
passed. The control draw caught 20 of 20. The survivors of the full draw are
mutants 4, 22, 28 and 29, the mutations that ``tests/cases/rule_mutant_4``,
``_22``, ``_27`` and ``_28.patch`` plant in ``make check-rules-bad``, as in
the draws of releases 2.0 and 2.2, and mutant 9, which the new draw brings:
``acc0``'s hit update merged into every queued row of memory 1's write queue
(``rtl/pfe_acc_write_queue.v``, line 82, in slot 3 or 4). The bench's search
for a memory in run ``meetings`` worked by overflowing a write queue, and that
fault keeps memory 1's queue from overflowing, so the search always took
another memory. Commit ca186db places the run's regions in all three
memories and fills, holds and overflows each queue, and the run then fails on
``tests/cases/bench_mutant_9.patch`` in both simulators, while the other
eleven runs print what they printed before (Parsnip-PFE Verification, section
7). Sign-off run T3 (``--only mutants,bench,coverage``) on that bench read:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 64 s
   PASS  coverage     3 of 3 items passed, 66 s
   PASS  mutants      2 of 2 items passed, 437 s

with 26 of 30 (86.7%) and 20 of 20, mutant 9 caught by run ``meetings`` and
4, 22, 28 and 29 surviving. Mutant 29 makes memory 1 count one free entry too
few. The Interface asks for at least three free entries, and the ports show
neither an entry's memory nor the retirement pointer, so the bench cannot
tell it from allowed behaviour. Rule ``free_entries`` catches it.

The figures of G5 are listed below against G4's.

===================================== ============================ ============================
Figure                                G4, layout H2                G5, layout H3
===================================== ============================ ============================
Setup at SS, func and shift           +30.6 ps, +139.0 ps          +58.7 ps, +160.7 ps
Hold at SS and FF                     +28.8 ps, +11.2 ps           +27.0 ps, +10.2 ps
``scan_en`` hold at SS, TT and FF     +138.4, +88.1, +52.0 ps      +161.5, +108.4, +80.5 ps
``scan_en`` setup at SS               +2,282.4 ps                  +2,554.1 ps
Insertion delay at SS, rising edge    377.5 ps                     364.2 ps
Static IR drop, VDD and VSS           1.75%, 2.41% (est.)          1.80%, 2.42% (est.)
Utilization with spare cells          64.50%                       63.87%
SLVT share                            17.81%                       18.55%
Idle standard-cell power              1.77%                        1.85%
Cells after synthesis                 84,529                       83,725
Accesses and lookups a cycle          2, 1                         2, 1
Workload trainings, sign-off bench    1,204                        1,212
Lookup timing and drain (cycles)      8, 32                        8, 32
===================================== ============================ ============================

The ``scan_en`` slacks were read with ``report_checks -from scan_en`` in
OpenROAD on G5's database, Liberty and extraction of each corner, one corner
a session, under ``constraints/pfe_shift.sdc``. The worst hold and setup run
to the test enables of clock gates in every corner.

6. Release run F19
==================

``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release CHECKS_THREADS=4`` on a
clean checkout of commit c7ccb42 in a folder beside the specification's lock,
with ``build/`` and ``HOME`` empty and only ``PATH``, ``FLOW_HOME``,
``PYTHON_EXE`` and ``TMPDIR`` set, exited 0 after 4,225 s. Its final DEF has
H3's digest (28e83ac6...). Its slack, bench and size figures equal G5's, and
the record check compared them with G5's record.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      11 of 11 items passed, 2 s
   PASS  mutants      2 of 2 items passed, 1566 s
   PASS  record       39 of 39 items passed, 0 s
   SIGNOFF PASS pfe-c0: 32 passed; not applicable: antenna, levels
   check-rules-bad: every planted bug caught by its rule
   check-sustain-bad: every planted fault caught by its run
   checks: all passed

The mutant check read 26 of 30 (86.7%) and 20 of 20, with survivors 4, 22, 28
and 29.

CI, ``.ci/run`` in a clean clone with an empty ``HOME`` and only ``PATH``,
passed in 1,280 s on commit cd78e82. On commit 4b6faad, before run
``meetings`` was strengthened, it failed in 1,210 s on sign-off's mutant
check alone.

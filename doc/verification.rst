..
   ==========================================================================
   verification.rst
   Testbench, reference model and their results
   ==========================================================================

==============================
Parsnip-PFE Verification
==============================

1. Design under test
====================

The testbench drives the top level ``pfe`` at its ports, as the slice, the
mesh stop and the prefetch consumer would, with ``clk_llc`` at 0.8928 ns and
``clk_cfg`` at 2.502 ns from a random phase. It was written from the
Parsnip-PFE Interface alone and never looks inside the design. Every rule that
it checks is the Interface's, section by section. The accumulation table holds
96 entries in three memories.

The bench in the repository is that of release 2.0, stepping C0. It checks
the Interface of that release: a generation ended by replacement is trained
like any other, and a ``THRESHOLD`` of 0 turns the vote off, as in
release 1.1. The bench of release 1.0 is the one of commit 7727c37, and
section 4 gives its results on the RTL of that release.

The bench is one SystemVerilog module, ``pfe_tb`` (``tb/pfe_tb.sv``), with the
reference model in the package ``pfe_ref_pkg`` (``tb/pfe_ref_model.sv``). The
sign-off check builds it once with Verilator and runs it once for each of the
twelve runs below. A run passes when its last line is ``BENCH PASS``. Any
failed check prints ``BENCH FAIL`` with the run, the time and the cause, and the
run goes on to its end so that later checks are still reported.

2. Checkers
===========

2.1 Port monitors
-----------------

Monitors on both clocks check the handshake rules of the Interface, section 2,
in every cycle after reset has acted. They are listed below.

================================ ===========================================================================
Monitor                          Checks
================================ ===========================================================================
Prefetch port                    ``pf_valid`` and ``pf_line1_valid`` never unknown, lines known while valid,
                                 request held until taken, ``pf_line1`` above ``pf_line0`` in one region,
                                 ``pf_valid`` low in reset
Configuration endpoint           ``cfg_in_ready`` low from the last word of a request until at least its
                                 response header has been accepted (Interface, section 5, holds it low
                                 until at least the last word of the response, and a read's data word is
                                 not checked), one response a request in order, tag and address echoed,
                                 reserved bits 0, error bit for unknown and read-only registers and for
                                 requests in a ``clk_llc`` reset, read data 0 with the error bit, response
                                 held until taken
Loose line tracker               Every issued line belongs to a region that was opened, is not the trigger
                                 line of a single-trigger region, and was accessed by some generation under
                                 one of the region's possible trigger tags
================================ ===========================================================================

The loose tracker holds under any contention, drop or reset, so it runs in
every run.

2.2 Reference model and exact checker
-------------------------------------

The reference model is transaction-level. It keeps the accumulation table as a
map from region to footprint and trigger, without capacity, and the pattern
table as the ordered list of trainings of each set. A lookup's prediction is
computed by replaying the set's trainings in the order of their endings, with
the victim, age, full-tag hit and vote rules of the Interface, section 3.2, and
then the burst cap of section 3.3.

Runs that stay inside the model's assumptions turn on the exact checker. Each
trigger the model sees adds an expectation in lookup-queue order. Its
candidates are the predictions from the set as left by each prefix of the
trainings that may have been written before the lookup read it, which is the
freedom of the meetings table (Interface, section 4). The lines issued for the
region must form exactly one candidate, and a lookup may never see an older
state of its set than an earlier lookup did. At each quiet point every counter
is compared with the model's count.

Where retirement, replacement or queue drops make the outcome free, a phase
checks counter identities instead (``LOOKUPS + LOOKUP_DROPS = TRIGGERS``,
``LINES`` against the lines seen, and the bounds between generations, trainings
and drops), and then probes each generation under its own tag: a probe must
find the generation exactly or not at all, with as many found as were trained.

2.3 Watchdog
------------

Every run has its own time limit, between 20 and 80 us of simulated time, after
which it fails with the state of the prefetch port and of the configuration
queues. Each wait inside a run is bounded as well.

3. Runs
=======

The twelve runs are listed below with what each drives, what it checks and the
figures it prints. Runs ``reset_llc`` and ``power_up`` start from a random state
(``+verilator+rand+reset+2``), and run ``latency`` from a state of all ones, in
the registers and in the macro contents (``+verilator+rand+reset+1``).

Every run holds ``rst_llc_n`` for its minimum length of 320 ``clk_llc`` cycles
at power-up, because the Interface, section 7, allows a shorter reset only
once the domain has been out of reset. Run ``reset_llc`` applies its short
resets of 8 and 16 cycles after that, and checks that ``STATUS`` bit 0 shows
the clearing and that every row is cleared before the first lookup.

The pattern table is cleared in the 256 ``clk_llc`` cycles after the
synchronized reset ends (Interface, section 7.1). Every run reads ``STATUS`` as
1 after its power-up reset and as 0 once the clearing has ended, and starts its
traffic only then, so no measurement window includes the clearing. The port
monitor fails a ``pf_valid`` during the clearing, and the reference model keeps
the lookups and trainings of the clearing in queues of eight, so that the drops
beyond them are predicted rather than read from the design.

Run ``power_up`` takes its first accesses at the earliest cycle that the
Interface allows. Both ports open regions from the first cycle after the
synchronized reset, and the run checks ``STATUS`` on both sides of the end of
the clearing, ``LOOKUPS`` at 0 during it, every counter right after it against
the model, the queued lookups exactly, and probes under the tags of queued and
dropped trainings and of an all-ones way.

The directed run of replaced generations is the last phase of run
``meetings``, since the sign-off bench takes twelve runs at most and all twelve
are in use. It also runs alone as ``+test=replaced``, which the own check of
internal rules uses (section 5.4), as the phases of release 1.1 run alone as
``+test=threshold_zero`` (in run ``latency``) and ``+test=region_burst`` (the
final burst of run ``allocation``). A reset of the minimum length clears the
table, so that every memory's retirement pointer starts at row 0. Eight
generations of five lines, each under its own PC signature and offset, take
the oldest entries, and single-line regions fill the table to 85 entries, below
the retirement mark of three free entries a memory. Seven cycles of two new
single-line regions then end the oldest entries, some by retirement and some by
replacement. No generation ended before the burst, so the ending queue starts
empty, and at most eight generations can train, so the training queue cannot
overflow. The reference model then gives every counter exactly: each
generation of five lines trains whatever ended it, none is counted in
``TRAIN_DROPS``, and a new region under its PC signature and offset predicts
its footprint by a full-tag hit with the same region hash, nothing by one vote
at a ``THRESHOLD`` of 2, and its footprint by one vote at a ``THRESHOLD`` of 1.
The exact outcome rests on every replacement record of the burst being
admitted, which the ports cannot show. The own check of internal rules confirms
it in that run.

The phase then repeats the burst three times, each after another reset, with
the eviction of one generation of five lines in the cycle before its entry's
replacement, in the same cycle and in the cycle after. The Interface gives
each of them one ending, counted once and trained once. Which generation and
cycle meet a replacement is the design's choice, so they were found on the C0
RTL, and the own check of internal rules counts each meeting. The phase sets
its own random sequence, so that it reaches the same meetings alone and within
run ``meetings``.

The write-queue phase of run ``meetings`` places each of 54 regions in its
accumulation memory, since the ports do not show the memory of an entry.
Regions that share one memory are found by overflowing its write queue
(section 5.1), then those of a second memory among the rest, and the regions
left over are taken as the third. In each memory, four cycles of two hits on
eight of its regions fill the write queue to four rows, one short of a drop
(Interface, section 3.4), and six single hits that alternate between the ports
then fall on rows still queued and rows not queued, which cannot drop. This is
done twice, in opposite orders, and 24 cycles of two hits on twelve of the
memory's regions must then drop exactly 20 of the 48. The searches and
overflows hit trigger lines only, so that a drop changes no footprint. Every
region then ends by its notice, four cycles apart, and is probed under its own
tag, which must predict every line of the fills and no other. A hit update
merged into another row's slot therefore fails the run in whichever memory it
lies, and a memory whose queue does not overflow is the one left over and fails
its own overflow.

================ ================================================ ================================================ =========================
Run              Drives                                           Checks                                           Figures
================ ================================================ ================================================ =========================
workload         48 footprint patterns, one new region a cycle    Counter identities, loose tracker, ending        ``workload_start_ns``,
                 on a random port and a hit on the other, half    counts; rates are printed, not judged            ``workload_end_ns``,
                 evicted, 1,500-cycle warm-up, 4,000-cycle window                                                  ``accesses_per_cycle``,
                                                                                                                   ``lookups_per_cycle``
idle             3,000 cycles without traffic, then a write and   ``pf_valid`` stays low, exact afterwards         ``idle_start_ns``,
                 one generation after 20 idle cycles                                                               ``idle_end_ns``
latency          Trained tags on both ports, votes of three       Trigger to first ``pf_valid`` at most 8 cycles,  ``trigger_latency_cycles``
                 voters at thresholds 0 to 5 and 31, full sets    exact predictions at every threshold, only a
                 of 16 voters in both banks at thresholds 1 to    full-tag hit at a threshold of 0
                 17 over five footprint rounds, 16 voters of one
                 PC and offset at thresholds 0 and 16, and
                 threshold writes between lookups
drain            A 63-line footprint, burst caps 0 to 127,        32 transfers, cap, held requests, 16 queued and  ``drain_cycles``
                 ``pf_ready`` at 35% and at 0%, then 40           4 ``BURST_DROPS`` of 20, training behind a
                 predictions of 63 lines one a cycle with         stalled port, each of the 40 issued in full or
                 ``pf_ready`` high                                counted in ``BURST_DROPS``, 40 lookups without a
                                                                  drop
config           Reset values, field widths, unknown and          Register contents, error bits, counter clears,   none
                 read-only addresses, back-to-back requests       settings applied from the cycle after the write
                 with gaps and a stalled response port, setting
                 changes in traffic
meetings         Every meeting of the Interface, section 4, and   Exact outcome or each permitted one, counters    none
                 a region reopened after its eviction, lookup     against the model, every replaced or retired
                 and training queue overflows, 54 regions placed  generation of five lines trained and predicted,
                 in their three memories, each memory's write     ``UPDATE_DROPS`` exactly for 48 hits on twelve
                 queue filled one short of a drop, held there     regions of each memory, every line sent to a
                 and overflowed, then from a table cleared by a   filled write queue in its footprint
                 reset, eight generations of five lines ended by
                 a burst of two new regions a cycle and probed
                 by full tag and by one vote
pattern          A full set, victims and ages, lookups between a  Exact victims and ages, no mixed set state, on   none
                 training's read and write, new tags of the set   one set at least 0.97 lookups a cycle in the
                 trained against lookups of another set of its    second half, no ``LOOKUP_DROPS`` and a training
                 bank in every cycle, every trigger on one set    rate of about 0.25 a cycle
                 for 2,000 cycles
allocation       Dense and concentrated free entries, one and two Counters against the model, probes by own tag,   none
                 new regions a cycle, regions of one memory found oldest 150 of a 450-region stream retired
                 by overflowing its write queue, eight of them
                 evicted and new regions meeting its full queue,
                 full table with evictions and replacements, a
                 one-line stream, a final burst of two new
                 regions a cycle for 48 cycles
reset_llc        Minimum ``rst_llc_n`` at power-up, short resets  Clearing and ``STATUS``, old tags find nothing,  none
                 over four full sets and over trained content,    accesses around the release, error bits, reset
                 minimum resets in traffic, accesses around the   values, invariants
                 release, requests in reset, both resets together
reset_cfg        ``rst_cfg_n`` alone in traffic with mixed        ``clk_llc`` state untouched, writes complete or  none
                 writes and reads                                 absent, request after reset taken
reset_crossing   A reset of either domain in each of 36 cycles of One response or none, correct data, counters     none
                 a read and of a write transfer, with random      against the accesses made
                 write data, then a ``clk_cfg`` reset in each of
                 12 cycles of writes whose data word comes two
                 cycles late, four times
power_up         Both resets from time 0 at minimum length, a     Error bit in reset, ``STATUS`` and ``LOOKUPS``   none
                 read in the first ``clk_cfg`` cycle, both ports  through the clearing, drops and queued lookups
                 opening regions from the first cycle after the   against the model, nothing predicted from
                 synchronized reset through the clearing, four    uncleared rows, reset values
                 full sets
================ ================================================ ================================================ =========================

Run ``sustain`` holds the sustained rates for 150,000 cycles, longer than the
sign-off bench's runs can take. In every cycle ``acc0`` opens a new region at
offset 3, 19, 35 or 51, ``acc1`` accesses a random line of one of the 15
regions opened before it, and ``evict_valid`` names a line of the region
opened 16 cycles before, all under 32 PC signatures whose sets lie 16 in each
bank, with ``THRESHOLD`` at 0 and ``pf_ready`` high. The last 16 regions are
then evicted. The run requires ``UPDATE_DROPS`` at 0, ``ACCESSES`` equal to
the 299,999 accesses sent (``acc1`` has no region to hit in the first cycle),
``LOOKUPS`` equal to ``TRIGGERS`` and no ``LOOKUP_DROPS``, and prints them in
a line that starts with ``SUSTAIN``. Its table holds about 16 generations,
far below its capacity.

Run ``full_table`` drives the same two accesses a cycle with the accumulation
table full. It has three rounds of 50,000 cycles, with the counters cleared
before each. The first round sends no eviction notice. The second names a
line of the region opened ``ENTRIES`` - 9 cycles before (87 at 96 entries, 55
at 64), which keeps about as many generations live as retirement leaves room
for, and the third names the region opened ``ENTRIES`` cycles before. The
rounds continue one sequence of regions, so ``acc1`` and the notices early in
a round reach the last regions of the round before, and every round after the
first starts with the table full. The notices stop with each round. Regions
still live at its end stay in the table into the next round, and those of the
last round stay live when the run ends.

A generation that retirement or replacement ends while ``acc1`` still reaches
its region is opened again by the next access (Parsnip-PFE Interface, section
3.1). Triggers therefore run above one a cycle, and the lookups above the
sustained rate can be dropped. The loose tracker takes the tag of every access
as a possible trigger tag in this run. Each round requires ``UPDATE_DROPS`` at
0, ``ACCESSES`` equal to the accesses sent (99,999 in the first round and
100,000 in the others), ``LOOKUP_DROPS`` no greater than ``TRIGGERS`` less the
50,000 regions opened, and ``GENERATIONS`` within ``ENTRIES`` of ``TRIGGERS``,
since at most ``ENTRIES`` generations are live at either end of a round. It
prints them in a line that starts with ``FULL_TABLE`` and names the round
(``no_evictions``, ``evictions_after_87`` and ``evictions_after_96`` at 96
entries).

The sign-off bench takes twelve runs at most, so ``make check-sustain`` runs
both in the simulator at 96 and at 64 entries, on seeds 7, 1 and 11, with the
size set by a second top (``tb/pfe_tb_size.sv``), and fails if any run fails.
On the RTL of release 2.2, run ``full_table`` drops hit updates in the rounds
with notices at 96 entries on all three seeds and at 64 entries on seed 7,
since its allocator ranks a free entry ahead of the filling term (Design
Review, finding F1), so ``make check-sustain`` fails there.

``make check-sustain-bad`` applies two patches to copies of the RTL and
requires each to fail its own run on dropped hit updates.
``tests/cases/sustain_filling_ignored.patch`` takes the allocator's
filling-queue term out (Parsnip-PFE Design Plan, section 5.2) and must fail
run ``sustain``. ``tests/cases/sustain_free_first.patch`` ranks a free entry
ahead of the filling term, as release 2.2 does, and must fail run
``full_table``. It is written against an allocator that ranks the filling term
first, so it does not apply to the RTL of release 2.2. Both targets run in
``make ci`` and ``make signoff``.

4. Results of release 1.0
==========================

4.1 Bench
---------

The bench of commit 899c3af was run with Verilator 5.046 on the RTL, which is
unchanged since commit 692def3, with every power-up reset at its minimum
length, by ``signoff run signoff/pfe.toml -j 4 --only design,bench``. Both
checks pass, the bench check with 16 of 16 items, and every run passes. The
results are listed below.

================ ======== ============ ==========================================================
Run              Result   Simulated    Figures
================ ======== ============ ==========================================================
workload         pass     6 us         ``accesses_per_cycle`` 2.000, ``lookups_per_cycle`` 1.000
idle             pass     4 us         ``idle_start_ns`` 336.8, ``idle_end_ns`` 3012.8
latency          pass     13 us        ``trigger_latency_cycles`` 8
drain            pass     6 us         ``drain_cycles`` 32
config           pass     6 us
meetings         pass     6 us
pattern          pass     14 us
allocation       pass     37 us
reset_llc        pass     8 us
reset_cfg        pass     3 us
reset_crossing   pass     39 us
power_up         pass     2 us
================ ======== ============ ==========================================================

Run ``pattern`` also prints the rates of one busy set over the second half of
its 2,000-cycle stream, 0.997 lookups a cycle against the bar of 0.97 and a
training rate of 0.251 a cycle, which it holds against the Interface's 0.25.
Until commit 692def3 the training rate measured 0.174, because it divided a counter difference by the cycles between the
starts of two twelve-counter read sequences rather than between the reads of
that counter.

In run ``drain``, 17 of the 40 dense predictions were issued and 23 were
counted in ``BURST_DROPS``. In run ``allocation``, five regions of one memory
were found after 189 draws and 16 more by the same test, and 21 hit updates
were dropped against the full write queue, while the probes found no stale
line and no generation under a wrong tag. The
phase follows the full-table phases, so 17 of its regions were retired and
reopened by a later hit, and each of them may train once more. It relies on
the write queue of one memory overflowing on a fifth row. A queue that never
overflows makes it fail rather than pass unchecked.

Each check added in commits 81266e0 to 899c3af was seen to fail once on a bad
input in a copy of the bench that was not committed. The phase of new tags
failed with one bit of a training's footprint flipped in the reference model.
The one-set lookup rate read 0.598 a cycle and failed with the stream opening
a region in only three cycles of five. The dense predictions failed with one
probe fewer than counted. The full write queue, then run before the full-table
phases, failed with one line of a new region missing from the reference
model, as a stale line in the design would appear. The late data words caught a copy of the RTL whose request data
register is reset in ``clk_cfg``, which the sweep without them did not, and
the sweep caught a reset response data register in ``clk_llc``.

Run ``reset_llc`` used to begin with a ``rst_llc_n`` of 16 cycles at power-up
and expect ``STATUS`` bit 0 to show the clearing. Gate-level simulation from a
start of all ones failed that check, and the Interface, section 7, now allows
that outcome, since a reset at power-up cannot be told apart from one already
in progress. The run now powers up at the minimum length, trains sixteen tags
into each of four sets, and applies its 16-cycle reset then. The clearing
must be shown in ``STATUS`` and complete before the first lookup, and the
tags trained before the reset must find nothing.

All twelve runs take 2 to 3 s of wall time together on one core (2.7 s for
commit 899c3af). The build takes 60 to 150 s (Verilator and the C++ compiler),
which is nearly all of the 68 to 153 s that the sign-off bench check spends,
so the runs are far inside the 40 s allowed for them and were not shortened.

The gate-level check was not run on this bench. The synthesized netlist is
older than the functional constraints, so it does not match the current
sources.

4.2 Mutants
-----------

A mutant changes one bit of one operator, condition, constant or register of
the RTL, and is caught when some run fails or hangs. The bars are 85% of 30
mutants drawn over all modules and 70% of 20 more drawn in control logic.

The figures below were measured on a clean export of commit 692def3, with
all twelve runs passing, by
``signoff run signoff/pfe.toml -j 3 --only mutants``. The bench with every
power-up reset at its minimum length gives the same result in 657 s at four
jobs, with the same four survivors, and so does the bench of commit 899c3af
in 723 s by ``signoff run signoff/pfe.toml -j 4 --only mutants,coverage``.
The table gives the result.

======= ====== ======== ============ ===========
Draw    Drawn  Caught   Proved equal Result
======= ====== ======== ============ ===========
All     30     26       0            86.7%
Control 20     20       3            100%
======= ====== ======== ============ ===========

A first measurement on commit a859be3, with runs ``pattern`` and
``allocation`` left out because they failed there, caught 18 of 30 and 16 of
20. The survivors of that draw were answered with the tests below, which are
part of the runs named.

======================================================= =====================================================================
Survivor                                                Test that now catches it
======================================================= =====================================================================
Vote count bits of bank 0 line 31, and of bank 1 line   Run ``latency``: sixteen voters in a set of each bank, five
16 in the bank merge                                    footprint rounds, every threshold from 1 to 17
Eviction valid stuck high                               Run ``meetings``: a region reopened after its eviction, with
                                                        accesses spread over several cycles
Write refusal in a ``clk_llc`` reset stuck at 0         Run ``reset_llc``: a write, a read and a counter clear received
                                                        deep in a ``clk_llc`` reset, each answered with the error bit
One entry never offered as a victim                     Run ``allocation``: the 150 oldest regions of a 450-region stream
                                                        are retired
Ending entries of memory 1 counted free before their    Run ``allocation``: ending queue backed up under two new regions
retire read                                             a cycle, and 1,600 regions reusing entries under evictions
Row clearing that skips rows after a short reset        Run ``reset_llc``: sixteen tags in each of four sets spread over the
                                                        rows, trained before a 16-cycle reset and probed after it
Replacement on acc1 disabled, one search tag load,      Run ``allocation``, which passes since the allocation fault was
a replacement register reset                            repaired
======================================================= =====================================================================

A first placement of the full write queue phase of run ``allocation`` ahead
of its full-table phases moved their random sequence, and the inverted ending
clear of entry 82 (``pfe_acc_retire.v`` line 255, memory 1 row 27) then
survived, for 25 of 30. The full table reusing entries under evictions had
caught it, with 770 of 774 trained generations found, so the new phase now
runs after the full-table phases and the mutant is caught again.

A run of the sign-off mutant and coverage checks on the ECO 1 copy
(``pfe-a0e1``) catches 26 of 30 and 20 of 20 as well, with the same four
survivors. Its report numbers them 4, 22, 27 and 28, and the lines below are
those of the copy (line 105 of ``pfe_pattern_table.v`` on commit 692def3).

Four mutants survive. The sign-off bench drives and reads the ports alone, and
the mutant check simulates the RTL without assertions, so no sign-off run can
catch them. Survivors 4 and 22 change nothing at the ports, by the reasoning
below, and 27 and 28 change only what the Interface leaves open.

====================================================== ===========================================================================
Survivor                                               Reason
====================================================== ===========================================================================
4: ``pfe_pattern_table.v`` line 94, ``~reset`` of      A lookup or training let through in the first cycle of a reset is
``table_ready`` stuck at 1                             cleared by the reset and by the sweep that follows, and changes no
                                                       output. Not proved equal by the tool in its time
22: ``pfe_mem_acc_trigger.v`` line 21, ``ce_in`` of    The macro then also reads in idle cycles. Its read data is used only in
trigger macro 1 stuck at 1                             the cycle after a granted read, where it is unchanged. A power change
                                                       only
27: ``pfe_acc_retire.v`` line 86, victim search of     Changes which row of memory 1 retires and is offered next. The Interface
memory 1 ignores the retirement pointer                leaves open which row an allocation takes
28: ``pfe_acc_retire.v`` line 111, row 22 of memory 1  Memory 1 then keeps four free entries instead of three while row 22 is
never counted free                                     free. The Interface asks for at least three free entries, not exactly
                                                       three
====================================================== ===========================================================================

Each survivor breaks one of four internal rules of the Parsnip-PFE Design
Plan, and an own check now holds the block to them. ``make check-rules`` binds
the checker ``tests/rules/pfe_internal_rules.sv`` into the ECO 1 copy and runs
``workload``, ``allocation``, ``region_burst`` and ``reset_llc`` in the
four-state simulator. It fails on a violation, and on a rule that a run never
exercises. ``make check-rules-bad`` applies each
``tests/cases/rule_mutant_N.patch``, the mutation of survivor N, to a copy of
its own and requires the rule's FAIL line. The patches of 22, 27 and 28 limit the mutation
to macro or memory 1, as the survivors name ``g_macro[1]``. On commit b5cd54d
every rule passes in all four runs of the unmutated copy, and every patch fails
its rule in all four runs. The violations are listed below.

======== ======================================================= ========== ============ ============== ===========
Survivor Rule broken (Design Plan section)                       workload   allocation   region_burst   reset_llc
======== ======================================================= ========== ============ ============== ===========
4        ``table_ready`` low in reset and sweep (4.4)            1          1            1              7
22       Trigger ``ce_in`` only with a read or write (4.2)       2,315      12,968       689            3,193
27       Registered victim of each memory (5.2)                  2,360      7,970        128            548
28       ``free_entries`` of each memory (5.2)                   582        10,591       355            1,657
======== ======================================================= ========== ============ ============== ===========

The following stays as it is.

- The sign-off mutant figure is still 26 of 30, with 4, 22, 27 and 28 as
  survivors, since it counts the sign-off bench alone and no own check.
- Survivor 4 shows ``table_ready`` truly at 1 in reset only in the
  mid-traffic resets of run ``reset_llc``, in six cycles, each the first cycle
  of a reset that began while the sweep was idle. Its other violation, and the
  only one in the other three runs, is at the first edge of the power-up
  reset, where ``table_ready`` is unknown in four-state simulation. A
  two-state simulation would not catch it there.
- In the four-state simulator the bench itself fails run ``allocation`` on
  survivor 27 with "7 of the 150 oldest regions of a 450-region stream still
  in the table". The sign-off check's two-state runs do not.
- The trigger enable rule is checked one way only. A ``ce_in`` that is high
  without a read or write fails it, and a read or write with ``ce_in`` low is
  not checked by the rule.
- The rules are checked on the ECO 1 copy only. Its RTL differs from release
  1.0 in ``pfe_pt_vote.v`` alone, which none of the four rules reaches.

4.3 Coverage
------------

Coverage counts the RTL's lines and the arms of its branches over all runs
together, with a bar of 90% for each. It was measured on the same export of
commit 692def3 by ``signoff run signoff/pfe.toml -j 3 --only coverage``, and
needs no exclusion. The bench of commit 899c3af gives the same figures. The table gives the result.

========= ======= ======= ========
Measure   Points  Covered Result
========= ======= ======= ========
Lines     837     837     100%
Branches  403     402     99.8%
========= ======= ======= ========

The branch not reached is the discard of a hit on acc1 to the row that an
allocation on acc0 replaces in the same cycle (``pfe_acc_write_queue.v`` line
68). It is reachable. The replacement phase of run ``allocation`` reached it on
commit e3cfeb6, but whether a hit meets its own replacement depends on the
random sequence, which later changes to the run have moved.

5. Results of release 2.0
=========================

5.1 Bench, coverage and mutants
-------------------------------

The bench of this document was run with Verilator 5.046 on the C0 RTL of
commit e045256, whose footprint write queues hold five rows (Parsnip-PFE
Design Plan, section 14.1), by
``signoff run signoff/pfe.toml -j 4 --only design,bench,coverage,mutants``
into ``build/tb2_signoff``, with the bench that commit 05faa31 then
committed unchanged. All four checks pass: design with 14 of 14
items, bench with 16 of 16 items and every run passing, coverage and mutants
as given below. The runs that print figures gave the following.

================ ============================================================
Run              Figures
================ ============================================================
workload         ``accesses_per_cycle`` 2.000, ``lookups_per_cycle`` 1.002
idle             ``idle_start_ns`` 546.4, ``idle_end_ns`` 3222.4
latency          ``trigger_latency_cycles`` 8
drain            ``drain_cycles`` 32
================ ============================================================

With the four-row queues of commit 53eaed9 the same run measured 1.999
accesses a cycle. On commit e045256 it opens 4,000 regions in its window and
drops no hit update.

Two phases find regions that share one accumulation memory by overflowing
its write queue, since the ports do not show the memory of an entry. Ten hits,
two a cycle, on regions a and b, c and d, e and x, a and b, then c and d
overflow a five-row queue exactly once when all six regions share its memory,
and never otherwise, because merging keeps five rows in the queue and d
leaves the head as c and d arrive. Sets of six are drawn at random from the
regions in the table, in batches of 32 with one read of ``UPDATE_DROPS`` a
batch, and a batch that advanced it is tested again one set at a time. The
other regions of that memory are then found with five of the six. A test that
advances ``UPDATE_DROPS`` by more than one fails the run. The results are
listed below.

============ ===================================== ============================================
Run          Found                                 Then
============ ===================================== ============================================
allocation   Six of 84 regions after 1,280 draws,  Hits on six fill the queue before two new
             16 more                               regions a cycle, then one new region a cycle
                                                   with hits on the other port, and probes
meetings     Six of 54 regions after 96 draws,     24 cycles of two hits on the twelve, each on
             6 more                                a row out of the queue, drop exactly 20 of
                                                   48 (``UPDATE_DROPS``), as a five-row queue
                                                   that fills in four cycles gives
============ ===================================== ============================================

The bench of release 1.0 hit fixed groups of five regions in run
``meetings``, guessed from the order in which they were opened, and on the
RTL of commit 96a2cd0 as on that of commit e045256 none of the groups shared
one memory, so that phase reached no overflow. It now fails when twelve
regions of one memory are not found or the drops differ from 20. Both runs
fail on the RTL of commit 96a2cd0 with four-row queues, where a set of six
regions of one memory advances ``UPDATE_DROPS`` by 2 and run ``meetings``
drops 2 of the 48 hits where 20 are expected.

Coverage needs no exclusion, and the table gives the result. The branch that
release 1.0 left unreached, the write queue's discard of a hit on a replaced
row, is no longer in the RTL, since a replaced generation keeps its own row.

========= ======= ======= ========
Measure   Points  Covered Result
========= ======= ======= ========
Lines     855     855     100%
Branches  405     405     100%
========= ======= ======= ========

The mutant check took 598 s at four jobs, and the table gives the result.

======= ====== ======== ============ ===========
Draw    Drawn  Caught   Proved equal Result
======= ====== ======== ============ ===========
All     30     26       0            86.7%
Control 20     20       3            100%
======= ====== ======== ============ ===========

The four survivors are those of release 1.0 in the same expressions,
numbered 4, 22, 28 and 29 in this draw (4, 22, 27 and 28 before). The own check of
internal rules catches each of them (section 5.4). Four mutants fell in the
logic of second rows and were caught: mutant 2, which refuses every
replacement record of ``acc1``, and mutant 12, which writes slot B's new
generation into the row of the one it replaces, by the directed phase of run
``meetings``;
mutant 25 in the side of the second retirement by run ``allocation``; and
mutant 100, which keeps entry 64 on its old side when slot B allocates it, by
run ``workload``.

A first version of the search for regions of one memory drew six regions
evenly spaced in the table's order. It needed 156 draws on the C0 RTL, and on
mutants 28 and 29 it found none within 400, so that run ``allocation``
failed for that reason alone and the check counted 28 of 30. Those were not
catches of the mutants, which change only which entries of memory 1 are
retired and counted free, and the search by random sets of six in batches
replaced it. The figures above are those of the search as it stands.

5.2 Bench of release 1.0 on C0
------------------------------

The bench of commit 7727c37 was built with Verilator 5.046 as the sign-off
bench check builds it and run once with each of the twelve plusargs of
``design.json`` on the C0 RTL. Eleven runs pass. Run ``latency`` fails three
checks at 1,984.3 ns, where three lookups at a ``THRESHOLD`` of 0 predict
nothing and the model of release 1.0 expects the vote of a threshold of 1.
C0 takes the meaning of release 1.1 there, and the bench of release 1.1
(release 1.0's with the patches of ``eco/``) passes that run on C0 in the
four-state simulator.

No run of the bench of release 1.0 fails because a replaced generation now
trains. Where it meets replacements, in run ``allocation``, it checks bounds
between counters and probes that hold whether a replaced generation trains or
is dropped. The directed phase of run ``meetings`` (section 3) is the check
that tells the releases apart. On the RTL of release 1.0 run ``meetings``
fails with 36 errors, all in that phase. In its first burst three of the eight
generations of five lines were replaced, are counted in ``TRAIN_DROPS`` and
predict nothing, and the three bursts that follow fail in the same way.

5.3 Fault
---------

The sign-off check ``faults`` plants ``tests/faults/replaced_not_trained.patch``
in a copy, with ``fails = "bench"``. The patch refuses every replacement record,
so that C0 drops replaced generations and counts them in ``TRAIN_DROPS``, as
release 1.0 does. ``signoff run signoff/pfe.toml -j 4 --only faults`` into
``build/tb2_faults`` passed 2 of 2 items in 162 s on commit e045256 with the
bench of this document. The other fault, ``sweep_early_lookups``, fails run
``reset_llc``. On the copy, run ``meetings`` fails with ``TRAININGS`` at 5 where the
model expects 8, and ``TRAIN_DROPS`` advanced by 3 where 0 is expected.

5.4 Internal rules
------------------

``make check-rules`` binds the checker ``tests/rules/pfe_internal_rules.sv``
into the C0 RTL and runs ``workload``, ``allocation``, ``region_burst``,
``reset_llc`` and ``replaced`` in the four-state simulator. The four rules of
release 1.1 hold on C0, the victim order with entries whose other row still
waits for its read left out of the eligible rows (Parsnip-PFE Design Plan,
section 14.2). The four rules below are new.

====================== ========================================================================
Rule                   Holds that
====================== ========================================================================
replacement_record     Every replacement writes one record, naming its entry and the side that
                       the entry leaves, when the queue then holds at most 13 with it and the
                       records before it in its cycle, and is otherwise refused and counted
shadow_victim          An entry whose other row waits for its read is never retired, never a
                       registered victim and never replaced
queued_records         No macro row is queued twice, and an entry's shadow bit is set exactly
                       while one replacement record of that entry is queued or being read
trained_content        Every retire read reads a row that holds an ended generation, once, and
                       gives that generation's trigger and footprint
====================== ========================================================================

For ``trained_content`` the checker keeps each entry's live generation from
the accesses that it is searched with, the hit updates that its write queue
takes and the allocations, and ends it on eviction, retirement or replacement
under the macro row that holds it. The rule therefore also judges the side of
every hit, including a hit on a new generation in its pending cycle. On the
C0 RTL of commit e045256, with the bench and checker of this document, every
rule passes in all five runs (``make check-rules RULES_DIR=build/tb2_rules``).
The counts of each run are listed below.

============== ======================== ================ ===================== ======================
Run            Replacements, pushed,    Shadow entry     Reads compared,       Endings left unread
               refused                  cycles           replaced of 2+ lines
============== ======================== ================ ===================== ======================
workload       780, 456, 324            5,687            5,107, 186            0
allocation     2,759, 887, 1,872        19,526           10,737, 227           0
region_burst   91, 41, 50               660              268, 33               0
reset_llc      204, 122, 82             1,564            2,078, 61             0
replaced       12, 12, 0                40               492, 5                0
============== ======================== ================ ===================== ======================

``make check-rules-bad`` (``RULES_DIR=build/tb2_rules_bad``) applies each
planted bug to a copy of the RTL of commit e045256 and requires its rule's
failure. Every patch still applies, since none touches the write queue.
The bugs of the four survivors are among them, and each new rule has one of
its own. The violations are listed below.

================================ ==================== ========== ============ ============== ========== ========
Patch                            Rule                 workload   allocation   region_burst   reset_llc  replaced
================================ ==================== ========== ============ ============== ========== ========
``rule_mutant_4``                table_ready          1          1            1              7          4
``rule_mutant_22``               trigger_enable       2,252      14,519       694            3,200      2,139
``rule_mutant_27``               victim_order         2,584      7,171        65             678        430
``rule_mutant_28``               free_entries         544        12,260       263            1,593      699
``rule_bug_replacement_record``  replacement_record   95         573          11             14         0
``rule_bug_shadow_victim``       shadow_victim        30         2,936        16             313        0
``rule_bug_queued_records``      queued_records       246,407    875,840      2,853          5,316      1,420
``rule_bug_trained_content``     trained_content      36         838          43             3          0
================================ ==================== ========== ============ ============== ========== ========

The planted bugs of the new rules admit ``acc0``'s replacement record at 14
places, let the victim search take a shadow entry, leave the shadow bit set
after a replacement record is read as the second read of a cycle, and give a
hit on a pending entry side 0. The bench itself fails only on the last two
(in runs ``workload`` and ``allocation``). A shadow entry taken as a victim
trains a wrong footprint that no run of the bench detects, and only
``trained_content`` and ``shadow_victim`` find it.

The checker also counts the meetings of a replacement of the Parsnip-PFE
Design Plan, section 14.4, that the rules judge. They are listed below over
whole runs. Run ``replaced`` reaches its three evictions as intended, and run
``meetings`` gives the same counts in its last phase.

=================================================== ======== ========== ============ ========= ========
Meeting                                             workload allocation region_burst reset_llc replaced
=================================================== ======== ========== ============ ========= ========
Eviction of the victim in the replacement's cycle   1        0          0            0         1
Eviction of the victim in the cycle before          1        0          0            0         1
Eviction of the victim at a full queue, then its    0        0          0            0         0
replacement
Eviction of a new region in its pending cycle       0        20         0            1         0
Hit on a pending entry of side 1                    38       203        0            1         0
Access to the replaced region in the pending cycle  0        14         0            0         0
Eviction of the replaced region in the pending      1        0          0            0         1
cycle
=================================================== ======== ========== ============ ========= ========

5.5 Endings and training drops of B0 and C0
-------------------------------------------

The figures below come from the own check of internal rules on the RTL of
release 1.0 (commit 7727c37, steppings A0 and B0) and on the C0 RTL of
commit e045256, with the same seeds. The checker of release 1.1 counted the
release 1.0 runs with the bench of commit cfa4845, and the checker of
section 5.4 the C0 runs with the bench of this document. Runs ``workload``
and ``region_burst`` drive the same sequence with both benches. Run
``allocation`` draws more random numbers in its search for regions of one
memory (section 5.1) before its final burst, so the burst of C0 is not the
same sequence as that of B0. Each window starts where ``GENERATIONS`` was last
cleared and ends with the run, as in the Parsnip-PFE Design Review,
section 3. The workload window runs from 2,469.5 ns to the end of the run,
6,543.2 ns for release 1.0 and 6,548.2 ns for C0, and holds 4,000 cycles of
one new region a cycle. The allocation window is the final burst of run
``allocation``, and run ``region_burst`` is that burst alone. The generations ended are listed below
by cause, with the trainings.

======================= ======== ===== ======== ========== =========== =======
Window                  Stepping Ended Eviction Retirement Replacement Trained
======================= ======== ===== ======== ========== =========== =======
Workload                B0       3,995 2,011    1,688      296         1,220
Workload                C0       3,997 2,009    1,431      557         1,212
``allocation``, burst   B0       217   76       67         74          67
``allocation``, burst   C0       217   72       66         79          68
``region_burst``        B0       219   71       72         76          64
``region_burst``        C0       206   74       66         66          69
======================= ======== ===== ======== ========== =========== =======

The generations neither trained nor found with a lone trigger line are listed
below by reason. Release 1.0 drops every replaced generation, and C0 only
those whose record the ending queue refuses at its 13th place. A lone trigger
line is read and discarded in both, and counts in no counter.

======================= ======== ======== ============ ============ ============== ===========
Window                  Stepping Replaced Ending queue Record not   Training queue Lone trigger
                                          full         admitted     full           discarded
======================= ======== ======== ============ ============ ============== ===========
Workload                B0       296      10           0            401            2,068
Workload                C0       0        1            227          437            2,120
``allocation``, burst   B0       74       0            0            23             53
``allocation``, burst   C0       0        0            57           25             67
``region_burst``        B0       76       0            0            10             69
``region_burst``        C0       0        0            46           20             71
======================= ======== ======== ============ ============ ============== ===========

C0 ends as many generations as release 1.0 but trains 8 fewer in the
workload window, against an estimate of about 100 more in the Parsnip-PFE
Design Review, finding C10. Its replacement records take retire reads, which
were already the limit of the refill, so retirements fall from 1,688 to 1,431
and replacements rise from 296 to 557. Of the 557 replaced generations, 227
find the ending queue at 13 places and are dropped, and the training queue
drops 36 more generations than before. In run ``region_burst`` C0 trains 5
more, and in the burst of run ``allocation`` 1 more on a different sequence.
On commit 53eaed9, with four-row write queues, C0 trained 1,204 in the
workload window.

6. Results of stepping C1
=========================

6.1 Steering test
-----------------

Stepping C1 is C0 with the steering of a lone new region (Parsnip-PFE Design
Plan, section 15.3). The Parsnip-PFE Interface, section 3.1, gives the rule
for release 2.1: a new region takes the offer to its own port, but where it is
the cycle's only new region and that offer holds a generation, it takes the
other port's offer if that offer is free and lies in a memory other than
those named by the first two places of the queue of ended generations. The
generation that the replacement would have ended goes on. Release 2.1 was not
made (Parsnip-PFE Design Plan, section 15.7), and C1 is verified in RTL only.

C1's bench is C0's with the patch ``eco/c1/bench.patch`` (commit 197b47b),
which ``make c1-copy`` applies to the copy in ``build/c1/tb``. The runs of
this section used the C1 RTL of commit 32a361f and that bench. The patch adds a directed
phase for the steering as the last phase of run ``meetings``, since the
sign-off bench takes twelve runs at most and all twelve are in use, so the
plusargs of ``eco/c1/design.json`` are those of C0. The phase also runs alone
as ``+test=steer``. The watchdog of run ``meetings`` rises from 40 to 60 us,
since the run now ends at 27 us of simulated time instead of 17 us. The
reference model is unchanged. It keeps no capacity and so no offer, and the
phase turns it off and judges counters and probes directly.

Each case starts from a table cleared by a reset of the minimum length and
runs the steps below.

1. 85 single-line regions open on one port alone, one a cycle, so that this
   port allocated alone last and is offered the best memory.
2. A burst of two new single-line regions a cycle uses up the free entries,
   so that allocations replace, and fills the ending queue beyond its
   admission mark of 10, which holds retirement back.
3. After 0 or 2 idle cycles, one new region opens on the other port. Its own
   offer is a replacement and the filling port's offer is a free entry.
4. In the next cycle both ports access the region that the replacement would
   end, each at a line of its own, so that the acc0 line may open a new
   generation and the acc1 line then joins it.
5. Every region is evicted, and ``TRIGGERS``, ``GENERATIONS`` and
   ``TRAININGS`` are compared with the outcome that the rule gives. Two
   probes then ask for the victim's tag and for the tag of the acc0 line of
   step 4.

Where the rule steers, the victim's generation takes both lines, no region
opens twice, and the victim's tag predicts both lines while the other tag
predicts nothing. Where the rule holds the region to its own offer, the victim
is replaced, its region opens a second time, the victim's tag predicts nothing
and the other tag predicts the acc1 line. In every case the victim's region
holds the only generation of more than one line, so ``TRAININGS`` is 1 and the
training queue cannot overflow. The cases are listed below with the state
that each meets in the cycle of step 3. The victim is given as the place of
its region in the fill of step 1, counted from 0.

============================= ========= ====== ====== ====== ======= =========== ========= ========
Case                          Fill port Burst  Idle   Victim Records Memories of Memory of Outcome
                                        cycles cycles                the first   the free
                                                                     two records offer
============================= ========= ====== ====== ====== ======= =========== ========= ========
acc0 steered                  acc1      11     0      18     11      2, 1        0         Steered
acc0 held by the first read   acc1      11     2      14     10      0, 2        0         Replaced
acc0 held by the second read  acc1      12     2      20     11      0, 2        2         Replaced
acc1 steered                  acc0      17     0      31     13      2, 1        0         Steered
acc1 held by the first read   acc0      14     2      37     10      2, 0        2         Replaced
acc1 held by the second read  acc0      14     0      22     13      0, 2        2         Replaced
============================= ========= ====== ====== ====== ======= =========== ========= ========

The ports show neither the offers nor the ending queue, so the burst, the idle
cycles and the victim of each case were found on the C1 RTL of commit 32a361f,
with a probe bound into a copy of the design and not kept. The columns
Records, Memories and Free offer come from that probe. In each case the queue
held 10 to 13 records in the cycle of step 3, so no retirement started in that
cycle, and in the two steered cases none started in the next either. Each case
sets its own random sequence, so it meets the same state alone and within run
``meetings``. Should a later RTL change the offers, a case meets another state
and fails rather than passing unchecked: a steered case then sees the victim
replaced, and a held case sees its accesses of step 4 hit a live generation.

Step 4 of the second case also opens a lone new region on acc0 with acc1 in
the same region, which the rule steers. That is the case "Port 0 misses, port
1 accesses the same region" of the Parsnip-PFE Design Plan, section 15.3, and
the probes find the generation of both lines under the acc0 line's tag.

The own check of internal rules confirms these states inside the block. Run
``steer`` alone in the four-state simulator with the checker bound in (``make
STEPPING=c1 check-rules RULES_RUNS=steer RULES_DIR=build/rules_c1_steer``)
ends with ``BENCH PASS``, and rule ``steer`` passes with 3 steered allocations
and 4 lone replacements beside a free offer in the memory of one of the next
two reads. These are the two steered cases, the steered region of step 4 in
the second case, and the four held cases. Every other rule passes except
``trained_content``, which reports itself not exercised, since no replaced
generation of that run holds more than one line. The make target therefore
exits with a failure, and ``steer`` is not among the runs of ``make
STEPPING=c1 check-rules``.

6.2 Bench on C0
---------------

The bench of C1 was run on the RTL of ``rtl/`` (C0) by the sign-off bench
check, with a configuration, not kept, that names the files of ``rtl/`` in
place of those of ``build/c1/rtl`` and takes the twelve runs of
``eco/c1/design.json``, into ``build/signoff_c1_bench_on_c0``. The check
fails with 15 of 16 items passed, in 79 s. Every run passes except run
``meetings``, which fails with 12 errors, all in the two steered cases. In
each, ``TRIGGERS`` and ``GENERATIONS`` count the victim's region twice, the
victim's tag predicts nothing where both lines are expected, and the tag of
the acc0 line predicts the acc1 line where nothing is expected. The first
failure reads as below.

.. code-block:: text

   BENCH FAIL [meetings] 18457.446 ns: acc0 steered: TRIGGERS is 109, expected 108,
   of which 1 for the victim's region

Run ``+test=steer`` alone on C0, built with Verilator 5.046 as the sign-off
bench check builds it, fails with the same 12 errors. The four held cases
pass on C0, as they must, since C0 replaces in each of them.

6.3 Bench on C1
---------------

``signoff run signoff/pfe_c1.toml --only design,bench -j 3`` into
``build/signoff_c1_bench`` passes both checks, design with 14 of 14 items and
bench with 16 of 16 items, in 34 s and 69 s. The twelve runs take about 2 s
of wall time together on one core, far inside the 40 s allowed.

6.4 Faults
----------

The sign-off check ``faults`` plants each fault of ``signoff/pfe_c1.toml`` in
a copy, with ``fails = "bench"``. The patches name ``build/c1/rtl``, since the
C1 design lists the files there. The faults and the runs that catch them are
listed below.

================================== ========================================================= ==============================================
Fault                              Change                                                    Caught by
================================== ========================================================= ==============================================
``c1_lone_region_replaced``        No steering, so a lone new region replaces as in C0       Run ``meetings``, case "acc0 steered":
                                                                                             ``TRIGGERS`` 109 where 108 is expected
``c1_replaced_not_trained``        Every replacement record refused, as in releases 1.0      Run ``meetings``, phase of replaced
                                   and 1.1 (C0's fault ``replaced_not_trained``)             generations: ``TRAININGS`` 5 where 8 is expected
``c1_sweep_early_lookups``         Lookups and trainings taken once the clearing reaches     Run ``reset_llc``: ``pf_valid`` high 158 cycles
                                   row 128 (C0's fault ``sweep_early_lookups``)              after the release, during the clearing
================================== ========================================================= ==============================================

``signoff run signoff/pfe_c1.toml --only faults -j 3`` into
``build/signoff_c1_faults`` passed 3 of 3 items in 242 s. The check notes
that its copies of the project leave out built files of over 1 MB, which
none of the three needs.

6.5 Coverage and mutants
------------------------

``signoff run signoff/pfe_c1.toml --only mutants,coverage -j 3`` into
``build/signoff_c1_mut`` passed both checks, coverage in 133 s and mutants in
630 s. Coverage needs no exclusion and counts the lines and branches of
``pfe_acc_slot_steer`` with the rest. The results are listed below.

========= ======= ======= ========
Measure   Points  Covered Result
========= ======= ======= ========
Lines     859     859     100%
Branches  413     413     100%
========= ======= ======= ========

The mutant draw and its result are listed below.

======= ====== ======== ============ ===========
Draw    Drawn  Caught   Proved equal Result
======= ====== ======== ============ ===========
All     30     27       0            90.0%
Control 20     20       3            100%
======= ====== ======== ============ ===========

One mutant of the draw falls in ``pfe_acc_slot_steer``: mutant 17, the term
``slot_a_valid & slot_a_replace`` of ``take_b0`` stuck at 1, which steers acc0
away from a free offer of its own. Run ``meetings`` catches it in the phase of
replaced generations, where 8 to 21 generations end before the burst. The
steering phase alone does not catch it, since there it moves a new region
only from one free entry to another. The three survivors are those of C0 in
the same expressions, numbered 4, 23 and 29 in this draw, and none lies in the
steering. On C0 the own check of internal rules catches each of them
(section 5.4).

======================================================= ===========================================================================
Survivor                                                Reason
======================================================= ===========================================================================
4: ``pfe_pattern_table.v`` line 94, ``~reset`` of       As survivor 4 of section 4.2
``table_ready`` stuck at 1
23: ``pfe_mem_acc_trigger.v`` line 21, ``ce_in`` of     As survivor 22 of section 4.2, a power change only
trigger macro 1 stuck at 1
29: ``pfe_acc_retire.v`` line 94, victim search of      As survivor 27 of section 4.2. The Interface leaves open which row an
memory 1 ignores the retirement pointer                 allocation takes
======================================================= ===========================================================================

6.6 Mutations of the steering by hand
-------------------------------------

Since the draw holds one mutant of the steering, sixteen mutations of
``pfe_acc_slot_steer.v`` were also built by hand, each in a copy of
``build/c1/rtl`` with the bench of this section, and run first as
``+test=steer`` and then, where that passed, with the twelve runs. The script
that made them is not kept. Nine fail run ``steer``, three fail other runs and
four pass every run. They are listed below.

====================================================== ======================================================
Mutation                                               Result
====================================================== ======================================================
Memory of the first read left out of slot B's test     Run ``steer`` fails, case "acc0 held by the first read"
Memory of the second read left out of slot B's test    Run ``steer`` fails, case "acc0 held by the second read"
Memory of the first read left out of slot A's test     Run ``steer`` fails, case "acc1 held by the first read"
Memory of the second read left out of slot A's test    Run ``steer`` fails, case "acc1 held by the second read"
``take_b0`` or ``take_a1`` at 0                        Run ``steer`` fails in the steered case of its port
``take_b0`` blind to an allocation on acc1             Run ``steer`` fails in the three acc0 cases
Replace bit kept on the slot that is steered from      Run ``steer`` fails in the steered case of its port
Slot B's or slot A's replace bit left out of its test  Run ``steer`` passes, run ``allocation`` fails
``take_a1`` blind to an allocation on acc0             Run ``steer`` passes, runs ``meetings`` and
                                                       ``allocation`` fail
Side of a steered allocation from its own slot, A or B Every run passes
Slot valid left out of ``take_b0`` or ``take_a1``      Every run passes
====================================================== ======================================================

The four that pass change nothing that a run can reach. A steered
allocation that writes its own slot's side instead of the free entry's puts
the new generation in the entry's other row. That row is unused unless it
still holds a replaced generation waiting for its retire read, which a free
entry does only after its own eviction was dropped at a full ending queue,
and no run reaches that. A slot's replace bit is clear in reset, and its valid
is set from the first cycle after a reset on, since with 96 entries every
memory offers an entry (Parsnip-PFE Design Plan, section 5.2). The valid terms
therefore never decide the steering.

6.7 Not checked for C1
----------------------

The following are not checked.

- The side that a steered allocation writes, as section 6.6 gives.
- Steering with fewer than two records in the ending queue, where the test
  reads a stale memory, or an unknown one in four-state simulation after
  reset (Design Review, finding E1). The six cases meet 10 to 13 records.
- An eviction of the victim in the steering cycle, and a steered cycle in
  which the victim's memory retires it. Both are cases of the Parsnip-PFE
  Design Plan, section 15.3, that no case is built to reach.
- The gate-level check on C1, which was not run with this bench. Of the
  four-state simulations, only run ``steer`` alone was run with it
  (section 6.1).
- The figures of the sustained workload on C1 (Parsnip-PFE Design Plan,
  section 15.2). The bench prints them in run ``workload`` and does not judge
  them.

7. Results of release 2.3
=========================

7.1 Mutants
-----------

The mutant check of sign-off run G5, on the RTL of commit 2890f17, whose
allocator ranks the filling term first, caught 25 of 30
mutants over all modules (83.3%, 85% required) and 20 of 20 in control logic.
Survivors 4, 22, 28 and 29 are those of release 2.0 in the same expressions
and under the same numbers (section 5.1), and survivor 29 is the mutation of
``tests/cases/rule_mutant_28.patch``. Survivor 9 was new.

Survivor 9 holds ``slot_row[j] == update0_row`` at 1 in the footprint write
queue of memory 1, so a hit update of ``acc0`` that arrives while slot j is
queued merges into that slot. Its line then lands in the footprint of another
region, and it takes no slot of its own. The draw names the expression, not the
slot. Each of the four slots was planted by hand in a copy of ``rtl/`` and run
with the twelve runs of the bench of commit 952ba21 in Verilator 5.046, built
with the options of the sign-off bench check, the project's macro models and
the kit's clock gate model. Slot 1 fails seven runs and slot 2 five, while
slots 3 and 4 pass all twelve, so the survivor lies in slot 3 or 4, which only
a queue of four or five rows reaches. The phases of runs ``meetings`` and
``allocation`` that fill one memory's queue that far find the memory by
overflowing its write queue. The fault merges ``acc0``'s hits once the queue
holds four or five rows and keeps memory 1 from overflowing, so both phases
found another memory and passed.

The write-queue phase of run ``meetings`` (section 3) now places every region
of its pool in its memory and fills, holds and overflows each of the three
write queues, so the memory that the fault keeps from overflowing is the one
left over and is checked all the same. ``tests/cases/bench_mutant_9.patch``
plants the fault in slot 4, and its parameter moves it to slot 3. The runs
below applied it to copies of ``rtl/``, with the bench of commit ca186db or
of commit 952ba21, in the four-state simulator (run ``meetings`` alone) and in
Verilator built as above (the twelve runs).

============= ======== ======================================== ==============================================
Copy          Bench    Runs                                     Result
============= ======== ======================================== ==============================================
``rtl/``      ca186db  ``meetings``, four-state, the bench's    Pass
                       seed and seeds 1 to 5
``rtl/``      ca186db  Twelve, Verilator                        Pass, ``meetings`` ends at 26 us of its 40 us
Slot 4        952ba21  Twelve, Verilator                        Pass
Slot 4        ca186db  ``meetings``, four-state, the bench's    Fail at every seed, 9 to 71 errors
                       seed and seeds 1 to 5
Slot 4        ca186db  Twelve, Verilator                        ``meetings`` fails with 69 errors, eleven pass
Slot 3        952ba21  Twelve, Verilator                        Pass
Slot 3        ca186db  Twelve, Verilator                        ``meetings`` fails with 71 errors, eleven pass
============= ======== ======================================== ==============================================

At the bench's seed the failure starts as below. The memory left over drops no
update of its 48 hits, and the probes then find lines of the fills in the
wrong footprints.

.. code-block:: text

   [meetings] 17684.328 ns: write queues: memory left over, 0 hit updates dropped of 48
   BENCH FAIL [meetings] 17684.328 ns: write queues: memory left over, UPDATE_DROPS advanced by 0, expected 20
   BENCH FAIL [meetings] 18401.514 ns: region 0a939d941: first lines 20/1/30, expected one of 0001000100080000

The other eleven runs print on commit ca186db exactly what they print on
commit 952ba21, in Verilator, so every figure that sign-off records is
unchanged. The search for the first memory draws sets of six at random from 54
regions, of which about one in 460 share a memory, and fails the run after
1,024 draws. It took 512 draws at the bench's seed, 32 to 512 at seeds 1 to 5
and 640 on the fault, where only two memories can be found. By those odds
about one seed in nine would fail the run, as it would with the search of
release 2.0.

Survivor 29 leaves row 22 of memory 1 out of its free count. Memory 1 then
starts a retirement with three free entries when row 22 is one of them, and
retires a victim that was hit after it was chosen when row 22 is its only
free entry. The Interface, section 3.1, asks for at least three free entries,
and the ports show neither the memory nor the row of an entry nor the
retirement pointer, so no run can tell a lost second chance from an entry that
the pointer reached. With ``rule_mutant_28.patch`` on a copy, the twelve runs of
the bench of commit ca186db pass in Verilator. Runs ``idle``, ``latency``,
``drain``, ``meetings``, ``reset_crossing`` and ``power_up`` print what they
print on the RTL, and the other six differ only in which generations end
before their notice and in the counts that follow from that. In the workload
window, for example, 3,999 generations end instead of 3,995 and no region
reopens instead of one. The survivor stands. ``make check-rules-bad`` on
commit ca186db caught every planted bug by its rule, and the patch of survivor
29 failed rule ``free_entries`` in all five runs (663, 11,974, 352, 1,569 and
699 violations).

Sign-off run T3, ``signoff run signoff/pfe.toml -D stepping=c0 -j 6 --only
mutants,bench,coverage`` on commit ca186db, passed all three checks in 438 s:
bench with 16 of 16 items in 64 s, coverage with 859 of 859 lines and 405 of
405 branches in 66 s, and mutants with 2 of 2 items in 437 s. It drew the same
mutants as G5, and run ``meetings`` caught mutant 9. Its bench figures equal
those of G5. The result is listed below.

======= ====== ======== ============ ===========
Draw    Drawn  Caught   Proved equal Result
======= ====== ======== ============ ===========
All     30     26       0            86.7%
Control 20     20       3            100%
======= ====== ======== ============ ===========

The survivors are 4, 22, 28 and 29. ``make check-rules-bad`` catches each of
them.

8. Not checked
==============

The following are not checked by this bench.

- Retirement order beyond its coarse form. The Interface leaves the memory of a
  new entry free, so the second-chance order of one memory cannot be seen at
  the ports. The bench checks only that old regions of a long stream are
  retired, and accepts any split of a generation by retirement. The own check
  of internal rules holds each memory's victim order inside the block
  (sections 4.2 and 5.4).
- Exact counters under drops. Where a queue overflows, the bench checks the
  identities between counters and the probe counts, not which generation was
  dropped.
- The sustained rates in the sign-off bench. ``accesses_per_cycle`` and
  ``lookups_per_cycle`` of run ``workload`` are printed to three decimals for
  the sign-off report, so a dropped update or two in its 4,000 cycles reads as
  2.000, and no sign-off run requires ``UPDATE_DROPS`` at 0. Runs ``sustain``
  and ``full_table`` require it, outside sign-off (section 3), so sign-off's
  mutant and coverage checks do not count them, and they run on the RTL
  alone, not on a netlist.
- Partial words at the configuration crossing. The simulation has no delays,
  so a register can be seen to take only a whole old word or a cleared one.
  That no partial word is taken rests on the crossing's request and response
  registers, which have no reset and load only when a transfer starts or is
  performed. The sign-off crossing check judges those registers, not this
  bench.
- Scan. ``scan_en`` is held at 0 and ``scan_out`` is not read.
- Clock frequencies other than the stated ones, and the four-state behaviour
  of the netlist, which gate-level simulation covers.
- Which entry a replacement takes. The ports cannot show it, so the meetings
  of a replacement with an access or an eviction of its entry are reached
  only by chance in the full-table phases of runs ``allocation`` and
  ``workload``, and judged by the own check of internal rules (section 5.4).
  An eviction of the victim at a full ending queue followed by its
  replacement was reached in no run.
- The admission of a replacement record at the 13th place of the ending
  queue. The bench cannot see the queue, so the directed phase of run
  ``meetings`` expects no refusal, and the rule ``replacement_record`` checks
  every admission inside the block.

..
   ==========================================================================
   design_review.rst
   Design review of the plan and its findings
   ==========================================================================

=========================
Parsnip-PFE Design Review
=========================

1. Review
=========

The plan was reviewed before design work began, against the requirements
alone, with the aim of breaking it. The review worked concrete cases through
the plan step by step: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's own
hazards. It recomputed the plan's budgets and reports only faults that it could
show with a failing case. The plan was then fixed. Findings R1 to R10 come from
the first review and C1 to C5 from a second review of the fixed plan. C6 and C7
come from the same review of the change to 96 entries, three memories per
accumulation array, retirement by memory and two training slots a bank. It
worked the sizing against the workload's live generations, the footprint and
trigger port budgets, the retire engine and free pool, the search timing and
the floorplan against the design's synthesis, placement and testbench runs on
commit a859be3, and found no fault in the areas that have no row here. C8
comes from the four-state reset simulation of the A0 layout netlist, and C9
from a reading of every register's start after power-up that followed it.
C10 comes from the review of release 1.0, which compared the Interface with
the requirements, and its figures from the own check of internal rules on the
ECO 1 copy. C11 comes from a probe of the refill loop in the workload that
C10's figures questioned. D1 to D11 come from the same review of the plan of
release 2.0 (Design Plan, section 14), which worked cycle-by-cycle cases of
replacements against evictions, retirements, hits, bursts, resets and the
ending queue's room rule from the requirements and the plan alone. It found
no fault in the room rule's bound of 16, the setting and clearing of
``shadow``, the supply of eligible victims, two replacements in one cycle,
reset, and the search cycle's logic depth. E1 to E8 come from a review of the plan of
release 2.1 (Design Plan, section 15), which worked cycle-level cases of the
steering from the requirements and the plan first, then read the RTL patch
of C1 and the trial layout's reports to confirm or clear each. F1 to F5 come
from a review of the allocator's filling term of release 2.2 (section 5.2),
which worked cycle-level cases from the plan and the Interface first, then
read the RTL and ran probes of its own, which the project does not keep. G1
to G7 come from a review of the allocator's rank of release 2.3 (commit
ce925c4), which ranks the filling term ahead of the free entry. It worked
cycle-level cases of the write queues, the slots offered a cycle ahead and
the ending queue from section 5.2 and the Interface, sections 3.1 and 3.4,
with a model of the three queues and the rank in which every term below the
filling term was left free. It then read the RTL and ran probes of its own,
which the project does not keep, with the new region on ``acc0`` or on either
port, bursts of two new regions and eviction notices at several distances,
with the table free and full, at 64, 65, 80 and 96 entries, some with the
checker of internal rules bound in, and on the RTL of release 2.2 for
comparison. It did not synthesize or lay out the change.

2. Findings
===========

Each finding is listed below with its failing case, its severity, the fix now
in the plan or the reason for none, and the test or run that covers it. Section numbers are those of
the Parsnip-PFE Design Plan unless the Interface is named.

==== =========== ============================================ ============================================ ============================================
Id   Severity    Failing case                                 Fix                                          Covered by
==== =========== ============================================ ============================================ ============================================
R1   high        The gates over the capture and synchronizer  Capture flops on leaf gates enabled by the   Run with an access after reset and 20 idle
                 flops were enabled by those flops' own       raw port valids ORed with the captured       cycles, and a configuration write to an idle
                 outputs. After reset and a few idle cycles   valids. Every enable ORed with its domain's  block, with the clock gate modelled as latch
                 the west gate closed, the next access got no synchronized reset, and synchronizer gates   and AND. Four-state simulation with no
                 edge to capture it, and a configuration      enabled in every functional state (section   traffic during reset, checking that no
                 request to an idle register block was lost   8.2).                                        control output is unknown.
                 the same way.

R2   high        At two accesses and one lookup a cycle with  The budget counts training, 0.5 a cycle at   Sustained workload, printing the share of
                 the table full, about one generation ends a  the peak lookup rate. Lookups keep priority, ended generations that trained. Directed run
                 cycle, and lookups and trainings need three  a training that has waited 32 cycles takes   with one PC signature and offset for every
                 bank cycles a cycle against two. With one PC its bank, and dropped trainings are counted  region, showing that set trained.
                 signature and offset opening every region,   (sections 5.4 and 6.2).
                 training never ran.

R3   high        Two banks of six 16.72 um columns and three  Regions derived to add up to the core width, Floorplan report of each region's width and,
                 8 um channels took 248.6 um, and with the    hard blockages left out of the free area,    after global placement, its density. CI
                 west, centre and a reserved strip the        and the A0 macros allowed into the east      floorplan check of utilization, keep-outs
                 regions came to about 358 um against a core  strip. The outline is fixed from the first   and pin sides for A0 and B0.
                 of 330 um. Hard blockages were counted as    synthesis (sections 7.1, 7.2 and 7.7).
                 free area.

R4   high        Over a column only M6 runs east-west, 2,625  Tag compare in the tag channels, per-way     Global route of the first placed floorplan,
                 tracks over 168 um and about 1,700 after     masking and per-line counts in the footprint reading the M6 overflow over the bank
                 straps and the router's reserve, while the   channels, so that only partial counts cross, columns, and a count of the nets that span
                 1,536 read bits of a bank, the queues and    at most about 1,160 nets. M6 straps spread   each column.
                 the training way needed about 1,900.         to 10.8 um (section 7.6).

R5   high        The macros draw 70 mW, 1.2 W/mm2 over the    Each bump taken as points on the M9 straps   Sign-off layout run on the first routed
                 core before the cells, and a pair of tag     under its 16 um pad, and the two tag columns database with the bump points as supply
                 columns about 2.3 W/mm2. With one feed point of a bank placed at its two ends, never side sources, reading ``ir_drop_pct`` for each
                 for each bump, 50 um apart, the drop there   by side (section 10).                        rail.
                 was estimated at about 3.8%.

R6   medium      With entry i in macro i div 64, allocation   Entry i in macro i mod 3, the allocator      Directed runs with two new regions a cycle
                 filled macro 0 first, so the allocation      passes over the macro about to be read, up   for 50 cycles, and with one new region a
                 write and the retire read of a cycle fell on to two retirements a cycle, and a new        cycle while the other port hits recent
                 one single-port trigger macro, and a pool of trigger write is never dropped, the victim's regions, the reference model checking every
                 four free entries drained within tens of     training being dropped and counted instead   trained PC signature, offset and footprint.
                 cycles. A dropped trigger write would have   (section 5.2).                               The lowest pool level and the replacement
                 trained the next generation under its                                                     count are logged.
                 victim's PC signature and offset.

R7   medium      An access hits the oldest entry in cycle t   Every retire read merges every write queued  Directed runs that hit an entry 1, 2 and 3
                 and the retire engine reads its row in cycle for its row, and a read of the row written   cycles before its retirement, and evict a
                 t+1, while the write port writes the queued  at the same edge waits one cycle (section    region 1, 2 and 3 cycles after its trigger
                 update, so the read returns the old row and  5.3).                                        while its trigger macro is busy. Assertion
                 the line is lost. A trigger row read while                                                in each memory wrapper on a read and a write
                 its allocation write is queued returns the                                                of one row in one cycle.
                 previous occupant's tag.

R8   medium      ``rst_cfg_n`` alone, asserted the cycle      After its own reset each side waits until    Reset sweep over each cycle of a crossing,
                 after a request rises, left the register     the other side's handshake level is idle     for each reset alone, followed at once by a
                 block's acknowledge in the endpoint's        before it starts a transfer, and the minimum counter read checked against the reference
                 synchronizer, and the next request took it   reset lengths cover the round trip (sections model.
                 as its answer, so every later response was   9.2 and 9.3).
                 off by one. In the mirror case the register
                 block performed a write that the endpoint
                 had answered as interrupted.

R9   medium      An access in the first cycle after reset     No lookup or training uses the table until   Run with an access in the first cycle after
                 triggers a lookup about four cycles later,   the sweep has cleared every row. Since C8,   reset, on the RTL with unknown and with
                 while the sweep has cleared only the first   the sweep runs after the release (section    all-ones macro contents, checking that
                 rows, so the lookup reads power-up contents. 4.4).                                        ``pf_valid`` is never unknown and that no
                 A training that reads before the sweep and                                                prediction comes from an uncleared row.
                 writes after it restores its partner way's
                 power-up contents.

R10  medium      Every trained footprint holds its trigger    The vote clears the trigger offset's bit     Directed run asserting that no ``pf_line0``
                 bit, so the first line issued was the one    before the burst queue (section 5.7).        or ``pf_line1`` equals the trigger line. The
                 that the trigger access had just requested,                                               sustained workload prints the lines issued a
                 about half of all lines at the peak trigger                                               cycle and the cycles with the burst queue
                 rate, and the burst queue filled.                                                         full.

C1   medium-high A training reads set 5 of a bank, and before Each training's rows are copied into hold    Run ``pattern``: trainings of one set, of
                 its write a lookup of set 9 of the same bank registers that lookups cannot load, and its  retrained and then of new tags, with lookups
                 replaces the read registers, so the training write takes its data from them. Each of the  of another set of its bank in every cycle
                 writes set 9's partner way and ages into set two training slots of a bank has its own     from before each training's read to after
                 5.                                           hold set (sections 3.4 and 5.5).             its write. Every tag of both sets is then
                                                                                                           probed against the reference model, so the
                                                                                                           victims also show the ages written.

C2   medium      With the free entries all in accumulation    Every macro keeps at least three free        Run ``allocation``: regions of one memory
                 macro 0, four allocations to that macro in   entries, the two allocations of a cycle      are found by overflowing its write queue,
                 two cycles overflow its write queue, and a   always come from different macros,           eight of them are evicted and the queue is
                 lost allocation row leaves stale footprint   replacements included, and allocation writes filled by hits, then two new regions arrive
                 bits that later train as the new region's    go ahead of hit updates and retire reads     in each of two cycles and one a cycle
                 footprint. Trigger macro 0 is overloaded in  (sections 5.1 and 5.2).                      against the full queue. Every trained
                 the same way.                                                                             footprint is probed against the reference
                                                                                                           model.

C3   medium      ``rst_cfg_n`` alone clears the request data  The crossing's address, data and read-data   Run ``reset_crossing``: each reset alone in
                 while the ``clk_llc`` side samples the       registers have no reset and are loaded only  each cycle of a crossing, with random write
                 request, so a register takes a value that no when a new transfer starts (sections 8.5 and data, and writes whose data word comes late,
                 packet carried. ``rst_llc_n`` alone clears   9.3).                                        so that a ``clk_cfg`` reset acts in the
                 the read data while the acknowledge is in                                                 cycle after the request rises. Every
                 the ``clk_cfg`` synchronizer, so a read                                                   register must hold a value that some packet
                 returns zero as a good answer.                                                            carried, and a read answered without the
                                                                                                           error bit its value.

C4   medium      When one PC signature streams at one offset, A lookup of the set held in its bank's read  Run ``pattern``: one PC signature at offset
                 every lookup and training falls on one set,  registers, with no training write to that    0 opens a region every cycle for 2,000
                 and forced trainings take the bank so often  set since, is served without a bank read,    cycles, with at least 0.97 lookups a cycle
                 that lookups fall to about 0.6 a cycle.      and a training takes its bank by force only  over the second half, no ``LOOKUP_DROPS``
                                                              while the lookup queue has at least two free and the set trained.
                                                              entries (section 5.4).

C5   low         The plan gave no outcome for a prediction    The prediction is dropped and counted in     Run ``drain``: ``pf_ready`` held low while
                 that finds the burst queue full, so the      ``BURST_DROPS``, and the lookup pipeline     20 predictions arrive, with 16 queued, 4
                 testbench could not check one, and the       never stalls (section 5.6, and Interface,    counted in ``BURST_DROPS`` and every lookup
                 lookup pipeline could have stalled.          section 3.3).                                completed, then 40 predictions of 63 lines
                                                                                                           one a cycle with the port ready, each issued
                                                                                                           in full or counted in ``BURST_DROPS``, with
                                                                                                           no ``LOOKUP_DROPS``.

C6   medium      The placed A0 design on commit a859be3 has   No change to the RTL. Over a column M6       Run F2: global route leaves 14 overflowing
                 1,852 nets spanning bank 0's fifth column    carries straight runs with no pin to reach,  edges, detailed routing ends with no
                 (footprints 6 and 7) and 1,773 its fourth,   so the global route keeps a reserve of 10%   violation and sign-off's routing check
                 against the 1,840 M6 tracks usable over a    on M6 and more on the lower layers. Fencing  passes. In the routed layout before the
                 column at the router's 25% reserve. The plan the channel registers and reordering the     outline change of commit 37785ee, at most
                 counted 1,156 at most, 200 to 700 fewer than columns were tried and made the crossing     1,739 M6 wires crossed the middle of a bank
                 placed in each column of bank 0, and bank 1, worse or no better (runs P2 and P3).         0 column, against about 2,600 tracks after
                 planned at about 900, reaches 1,627. The R4                                               the straps.
                 budget no longer holds.

C7   medium      One PC signature opening a region at offset  None to the design. The bank writes 25       Testbench run ``pattern``, which reads 0.250
                 0 every cycle, with every lookup and         trainings in every 100 cycles of the phase.  a cycle and passes from commit 692def3 on.
                 training on one set, read 0.174 trainings a  The testbench divided the count by cycles
                 cycle in the second half of the run on       that ended about 200 cycles before the count
                 commit a859be3, with 0.375 a cycle offered,  was read, and now dates each counter by its
                 where the two slots of a bank and the plan's own read.
                 four-cycle spacing give 0.25 (Interface,
                 section 3.2).

C8   high        The sweep's row counter had no reset. It     While the synchronized reset is asserted,    Four-state reset simulation of the layout
                 began at the first edge at which reset was   the counter is held at row 0 and the sweep   netlist (own check ``reset-x``, run F6):
                 seen, from a flag that is unknown at         flag set. The sweep clears the 256 rows      no control output unknown. Bench run
                 power-up, and the RTL stayed known only      after the release, and lookups and           ``power_up``: accesses on both ports from
                 because an unknown ``if`` condition takes    trainings wait in their queues or are        the first cycle after the synchronized
                 the ``else`` branch. In the layout netlist   dropped and counted (section 4.4,            reset, ``STATUS`` and ``LOOKUPS`` read
                 the counter and the flag stayed unknown,     Interface, section 7.1). R9's rule holds     through the clearing, drops and the queued
                 and ``pf_valid`` was unknown in 346 of 749   unchanged: no lookup or training reaches a   lookups checked against the reference
                 checks after traffic. A slice netlist that   row before it is cleared.                    model, from a random start. Run
                 instantiates the block would see the same.                                                ``latency`` from all-ones contents. Fault
                                                                                                           ``sweep_early_lookups`` (lookups from row
                                                                                                           128) fails runs ``reset_llc`` and
                                                                                                           ``power_up``.

C9   low         The register block leaves its reset state    Interface, section 7: at power-up both       A reading of every register of the 26 RTL
                 only once the synchronized request of the    resets are asserted together and             files for a start that rests on an unknown
                 ``clk_cfg`` side is idle. Before the first   ``rst_cfg_n`` is released no later than      condition taking an ``else`` or default
                 ``rst_cfg_n`` that level is unknown, so with ``rst_llc_n``. No RTL change. The four-state branch or on operator optimism. C9 is the
                 ``rst_llc_n`` alone at power-up the          reset simulation uses that order.            one such start found. Six further unknown
                 netlist's ``enable``, ``THRESHOLD`` and                                                   conditions stay within data that a known
                 ``BURST_CAP`` stay unknown until a write,                                                 valid bit qualifies. Not simulated: the
                 while the RTL shows them known.                                                           other power-up order, which the
                                                                                                           specification excludes.

C10  medium      The requirements (Function) have an eviction Open in releases 1.0 and 1.1. Closed in      Directed phase of run meetings (alone as
                 or a replacement end a generation, which     release 2.0: stepping C0 keeps a replaced    +test=replaced): generations of five lines
                 then trains the pattern table. Releases 1.0  generation in the entry's second row and     replaced and then predicted by full tag and
                 and 1.1 (Interface, section 3.1, and section queues it as a replacement record (section   by one vote. Fault
                 3.3) drop a replaced generation and count it 14). No generation is dropped for being      tests/faults/replaced_not_trained.patch
                 in TRAIN_DROPS. In the sustained workload of replaced. The drops left are pressure drops, fails the bench in sign-off's faults check.
                 the ECO 1 copy, 296 of 3,995 generations     counted in TRAIN_DROPS: a replacement record make check-rules on C0: rules
                 ended by replacement and were dropped, 74 of refused at the ending queue's mark of 13     replacement_record, shadow_victim,
                 217 in the final burst of run allocation and (227 in the workload), a full ending queue   queued_records and trained_content, each
                 76 of 219 in run region_burst (section 3     and a full training queue. The number        failed by its planted bug in make
                 below).                                      trained does not rise, 1,212 against 1,220   check-rules-bad, and the counts by cause and
                                                              in the workload (section 14.6), which C11    reason of section 14.6.
                                                              lists.

C11  medium      Section 5.2 derives a refill loop of 7       Section 5.2 corrected with the measured      Probe bound into the block in the workload
                 cycles, in which three free entries a memory figures. Not fixed in release 2.0. A lone    run of the ECO 1 copy (delays, read grants,
                 cover one new region a cycle. Measured in    new region that could take either port's     blocking causes, slots). make check-rules
                 the workload of the ECO 1 copy, the loop is  slot would add a multiplexer on the search   prints endings by cause in every run,
                 about 19 cycles and retire reads reach 0.92  cycle's result, and reads out of the order   section 14.6.
                 a cycle, since allocation writes block the   of endings would change the Interface's
                 head of the ending queue and the second read training order. The trainings are held by
                 goes only behind it. Retirement waits at the the pattern table's rate in the workload in
                 queue's room mark, and 296 generations end   any case (section 6.2).
                 by replacement, 263 of them on the port
                 whose slot was a replacement while the other
                 port's slot held a free entry. In C0
                 replacements rise to 557 and trainings stay
                 at 1,212.

D1   high        An eviction record taken back off the tail   The eviction record is the last of its cycle Rule queued_records (no two queued records
                 in the cycle after the evicted entry's       (section 14.3), so the record taken back is  name one row, and shadow is set exactly
                 replacement would remove another record if a always the eviction's. The replacement       while one replacement record of the entry
                 replacement record had been written after it record carries the evicted generation,       waits), with its planted bug. The directed
                 in its cycle. That generation would be lost, counted once.                                phase evicts a generation of five lines in
                 its entry's shadow would never clear, and                                                 the cycle before its replacement, and the
                 the evicted row would be trained twice.                                                   rules count that meeting in runs workload
                                                                                                           and replaced.

D2   high        A retirement that starts on the victim in    No fault. The slot offered for the next      Rule queued_records in every run of make
                 one cycle and a replacement of the same      cycle is the next victim, which leaves out   check-rules.
                 victim in the next would queue its row twice the victim retired in this cycle (section
                 and free a live entry.                       14.4).

D3   medium      A hit on the new generation while it sits in The pending register holds the new side, and Rule trained_content (every retire read
                 its pending register would take side 0 from  a pending hit takes it (section 14.2).       gives the ended generation's trigger and
                 the empty one-hot hit vector and update the                                               footprint) with its planted bug, a pending
                 replaced generation's row.                                                                hit of side 0. The rules count 43 pending
                                                                                                           hits of side 1 in the workload and 203 in
                                                                                                           run allocation.

D4   medium      The replaced region's tag could match in the No fault. The pending entry is masked from   Rule trained_content. The rules count an
                 pending cycle, so an access or eviction of   the search, as in release 1.0, and section   access to the replaced region in its pending
                 it would reach the entry that now holds the  14.2 says so.                                cycle (17 in run allocation) and an eviction
                 new generation.                                                                           of it (1 in runs workload and replaced), and
                                                                                                           the directed phase evicts in the cycle after
                                                                                                           the replacement.

D5   medium      If the write queue, its merge into a retire  They compare the memory address {side, row}  Rule trained_content with its planted bug.
                 read and the check for a row leaving the     (section 14.2).
                 queue compared the entry's location, a hit
                 on the new generation would be merged into
                 the replaced generation's read.

D6   medium      The requirements accept 64 to 224 entries.   Not fixed. From release 2.0 the sizing       Elaboration at 128 entries stopped in
                 Two rows an entry fit only up to 96 entries  parameter takes 64 to 96, and elaboration    synthesis and in the simulator, run once on
                 in 64-row memories.                          stops above 96 with a message. The design is the C0 RTL. Not in CI.
                                                              built at 96. A row pointer per entry into
                                                              spare rows would keep the range at a cost in
                                                              flops that was not estimated.

D7   low         An eviction of the victim that finds the     No fault. The eviction's drop is not counted The causes check of make check-rules, which
                 ending queue full and the victim's           when its entry is replaced, and the          requires the counts by reason to add up to
                 replacement in the next cycle could count    replacement record's refusal counts the one  TRAIN_DROPS. The case itself was not reached
                 two drops for one generation.                drop (section 14.4).                         in any run.

D8   low         A replacement of the victim whose retirement Accepted and described in section 14.3. The  Rule replacement_record checks each record
                 starts in the same cycle writes only the     queue is then nearly full.                   against the mark. No run measures this case
                 replacement record, which can be refused at                                               apart.
                 13 although the retirement's admission kept
                 a place for it.

D9   low         Section 14.5 had every drop of a replaced    Section 14.5 corrected.                      Runs allocation and region_burst, section
                 generation at the training queue. In bursts                                               14.6: 58 and 46 records refused at the
                 the queue is read once a cycle against two                                                ending queue against 22 and 20 drops at the
                 records and most refusals are at the ending                                               training queue. Drops by port were not
                 queue, acc1's first.                                                                      measured.

D10  low         Section 14.2 cited a write-queue rule in     Both mechanisms are described in sections    Reading of the plan and the Interface.
                 section 4.2 that is not there, 14.4 relied   14.2 to 14.4, and Interface 3.1 gives three
                 on a take-back described nowhere, and        memories for release 2.0.
                 Interface 3.1 still gave four memories above
                 192 entries.

D11  low         The outcome of enable cleared after a        Section 14.4 gives each outcome.             The rules' counts: 2,010 eviction notices
                 replacement, the EVICTIONS count of an                                                    against 2,009 endings by eviction in the
                 eviction whose record is not written, and                                                 workload. Enable cleared just after a
                 the counter of a retirement carried by a                                                  replacement was not tested.
                 replacement record were not given.

E1   high        After reset the records of the ending queue  For a base-layer stepping, each compare is   Rule steer counts the allocations that an
                 are unknown until written. The steering      qualified by its record's presence, as C0's  unknown test decides: 0 in every run of make
                 compares the slots' memories with the first  allocator does. The metal-only change reads  check-rules on C1. No directed run from
                 two places whether or not they hold a        the macros from the inputs of the read       power-up reaches the case yet.
                 record, so in a four-state simulation a lone stage's flops, and no flop of C0 takes the
                 new region after a reset burst can be        presence bits. Not made, since C1 is not
                 steered by an unknown test, leaving its      released.
                 pending location unknown with its valid set
                 (Design Plan, section 15.3).

E2   high        Section 15.6 took C0's slack at the pending  Section 15.6 gives the budget at each of the Run M2 (make STEPPING=c1 metal-budget) and
                 valid flops and the update registers as the  59 loads (run M2): 29 need the steered value run M1, the trial routed on C0's final
                 measure of the change. The steered loads lie before the allocation plus the patch's own   layout, with setup WNS -1,213.8 ps at SS.
                 before 50 to 130 ps of C0's logic, so their  95 ps. Section 15.7 records that the change
                 budget is the required time of the worst     does not fit in metal, and release 2.1 is
                 path through each, and the trial's spare     not made.
                 cells drive long wires at single strength.

E3   medium      The first patch moved onto the steered nets  The retire engine reads the slots' own       Both forms gave the same endings, drops and
                 the retire engine's compares and the slot    locations and the sides use the slots' own   trainings in the five runs of make
                 sides' XOR, which act only where a slot      replace bits. Only the replacement records   check-rules on C1 (runs/c1.rst, section 1).
                 replaces and so never in a steered cycle.    take the kept bits (eco/c1/rtl.patch, commit Run M1 moved 59 first-gate loads.
                 They added logic after the late select for   32a361f).
                 no change of function.

E4   low         The rule tests the macros at the head of the Section 15.3 states the lag. An exact test   The replacements by class of make
                 queue in the search cycle, while the steered needs the third record's memory, which no    check-rules, which count the lone ones
                 trigger write blocks the reads of the next   net of C0 carries.                           beside a free slot in a read memory.
                 cycle, one record further on.

E5   low         A victim that a steered cycle leaves unused  Section 15.3 corrected. C0 does the same for Rules victim_order, queued_records and
                 can be retired in that cycle, and if its     every replacement slot that no new region    trained_content in every run of make
                 memory retires the next victim first, its    takes.                                       check-rules on C1.
                 pointer passes it once. Section 15.3 said
                 only that it stays valid and is offered
                 again.

E6   low         Section 15.2 gave no dropped updates or      Sign-off run S1 reads 2 accesses and 1       The bench's accesses_per_cycle and
                 accesses a cycle for its candidates,         lookup a cycle for C1 in run workload. The   lookups_per_cycle figures of run S1
                 although the memories that new regions take  rejected candidates' rates were not          (runs/c1.rst, section 6).
                 move that figure.                            measured.

E7   low         The Interface's release tables ended at      Interface section 3.1 gives the offer that a Reading of the Interface against sections
                 release 2.0, and it said that a generation   new region takes in each release and ends a  5.2 and 15.3.
                 ends by replacement when an allocation finds generation by replacement when the offer
                 no free entry, which holds in neither C0 nor taken holds one.
                 C1.

E8   none        Cycle-level cases worked and found correct:  None needed.                                 Rules steer, trained_content, free_entries,
                 a lone miss on either port, two misses, a                                                 queued_records and the causes in make
                 hit and a miss, one region on both ports,                                                 check-rules on C1.
                 the steered entry hit by the other port in
                 the next cycle, the eviction of the region
                 steered to or of the victim left unused, one
                 trigger write a memory a cycle, the marks of
                 10 and 13, shadow and side bits, the
                 counters, the table clock gate and the reset
                 term.

F1   medium      One memory alone has free entries, acc0      Release 2.3 ranks the filling term first     Run full_table in make check-sustain, and
                 opens a new region in every cycle and acc1   (section 5.2). The filling memory's free     sustain_free_first.patch in make
                 hits older regions of that memory. Its queue entries wait, and the new region replaces a  check-sustain-bad, which full_table catches.
                 is filling, but in release 2.2 a free entry  generation of another memory.                Probe K3.
                 ranks first, so it still takes the new
                 regions, and a full write meets a hit at
                 five rows. The probe dropped 10 hit updates
                 in 3,000 cycles at 96 entries and 43 in
                 20,000 at 64.

F2   low         Section 5.2 said that hit updates to the     Section 5.2 corrected.                       The review's simulation of one write queue.
                 regions just opened make the queue gain a
                 row a cycle. They merge into the queued full
                 writes. Only hits to other rows that are not
                 queued gain a row.

F3   low         Sections 4.2 and 5.1 said that an allocation Sections 4.2 and 5.1 corrected: the row      The review's simulation of one write queue.
                 row goes ahead of every hit update and       takes the first new slot of its cycle, and
                 leaves in the next cycle. The queue is first rows leave in order.
                 in, first out, and a full row waits behind
                 the hits queued before it.

F4   low         Section 14.6 gave the figures of commit      Section 14.6 measured again on commit        ``make check-rules`` and the seeds 1 to 12
                 e045256, from before the filling term.       1d8613c, with the mean over seeds 1 to 12.   of runs/c0_rate.rst, section 2.

F5   none        Cycle-level cases worked and found correct:  None needed.                                 ``make check-sustain``, ``check-sustain-
                 the bound of section 5.2 with every memory                                                bad``, ``check-rules`` and the four-state
                 free (every reachable state of a model of                                                 reset check on the RTL.
                 the ranking), three queues filling at once,
                 retire reads, replacements, the two slots of
                 a cycle, a slot offered and not taken, both
                 ports opening new regions, reset, enable,
                 four-state values after reset, and 64 and 96
                 entries.

G1   medium      No bench run filled the table. Run sustain   Run full_table drives the same workload with make check-sustain and make
                 evicts every region 16 cycles after it opens the table full, and                          check-sustain-bad. With the filling term
                 and holds about 16 generations, so release   sustain_free_first.patch, which restores     removed 6 of 6 sustain runs drop hit
                 2.2's order passes it, and nothing failed if release 2.2's order, must fail it.           updates, and with a free entry first 4 of 6
                 that order came back.                                                                     full_table runs do.

G2   low         Interface section 3.1 said that a free entry Interface section 3.1 and section 5.2 give   Reading of the Interface and the plan
                 is offered before one that holds a           release 2.3's order, and the release table   against the RTL of commit ce925c4. The
                 generation, and its release table ended at   gains 2.3.                                   review's probe counted the replacements.
                 2.2. Section 5.2 gave the old order. When
                 memory 0 is filling and is the only memory
                 with free entries, both offers are
                 replacements in memories 1 and 2, 52,840 of
                 4.8 million replacements in the review's 96
                 full-table runs.

G3   low         Section 14.6 gave the figures of release 2.2 Section 14.6 measured again on commit        make check-rules with RULES_DEFINES=+seed=N
                 (commit 1d8613c). At the bench's seed the    ce925c4 with the means over seeds 1 to 12,   on seeds 1 to 12, run K4.
                 new order raises the workload's replacements and section 5.2 says that the order moves
                 from 420 to 569 and lowers its trainings     the replacements with the seed.
                 from 1,217 to 1,209, but over seeds 1 to 12
                 it gives 551.5 replacements on the mean
                 against 639.8, and 1,478.3 trainings against
                 1,482.8.

G4   low         One port hits a row of memory 0 that is not  None needed. The traffic is outside the      The review's probe, 20,000 cycles at 64 and
                 queued in every cycle and the other opens a  workload of Interface section 3.4, and the   96 entries on both RTLs.
                 new region in every cycle. Memory 0's queue  trade keeps every hit update. Section 5.2
                 stays at four rows, so memory 0 is never     states that the free entries wait while the
                 offered, its free entries wait and each new  queue stays filling.
                 region replaces a generation in memory 1 or
                 2: 19,897 replacements in 20,000 cycles at
                 96 entries, with no hit update dropped.
                 Release 2.2 dropped 4,004 hit updates in the
                 same run.

G5   low         With the table full, an access in reach can  Interface section 3.4 states the reopening   Run full_table checks LOOKUP_DROPS against
                 find its generation ended by a replacement   and that only lookups above one a cycle may  TRIGGERS less the regions opened in each
                 or a retirement. The access opens the region then be dropped.                             round (make check-sustain).
                 again, the cycle has two triggers, and the
                 lookup above one a cycle can be dropped:
                 122,295 lookups dropped against 123,045
                 reopened regions in the review's 96
                 full-table runs, about as many as on release
                 2.2. Interface section 3.4 gave neither.

G6   low         The write queue's comment said that five     The comment states the case that it covers,  The review's probe.
                 slots take two accesses a cycle without a    a new region and one hit update a cycle, and
                 drop. Two hits a cycle to rows of one memory Interface section 3.4 states the limit.
                 that are not queued drop a hit update in
                 every cycle from the fifth on, whatever the
                 rank: 2,946 of 6,000 accesses in 3,000
                 cycles with both ports hitting 16 regions of
                 memory 0 in turn, on both RTLs.

G7   none        Cycle-level cases worked and found correct:  None needed.                                 make check-rules and the four-state reset
                 the bound of section 5.2 with the filling                                                 check on the RTL of commit ce925c4, make
                 term first, for a new region on acc0 or on                                                check-sustain, and the review's model and
                 either port, bursts of two new regions, and                                               probe, some runs with the checker of
                 any traffic with at most one hit update a                                                 internal rules bound in.
                 memory a cycle (every reachable state of a
                 model of the queues and the rank). Two
                 memories are never filling at once, since
                 the queues never hold more than six rows
                 between them. Every memory offers an entry
                 at 64 to 96 entries, since at most 18 of its
                 rows can be ending or hold a replaced
                 generation. Also the slot that the port does
                 not take, the unused victim that stays
                 claimed, the victim and retirement order,
                 evictions of the victim and of new regions,
                 reset and four-state values, and 64, 65, 80
                 and 96 entries. No starvation beyond G4 and
                 no deadlock.
==== =========== ============================================ ============================================ ============================================

3. Figures of finding C10
=========================

The figures below come from ``make check-rules`` on commit b5cd54d. It runs
the ECO 1 copy's testbench in the four-state simulator with the checker of
internal rules bound into the block. Each window starts where the
``GENERATIONS`` counter was last cleared and ends with the run. The workload
window runs from 2,469.5 ns to 6,543.2 ns, 4,563 cycles at one new region a
cycle. The allocation window is the final burst of run ``allocation``, two new
regions a cycle for 48 cycles after the table is filled, and run
``region_burst`` is that burst alone.

The generations ended in each window are listed below by cause.

======================= ===== ======== ========== ===========
Window                  Ended Eviction Retirement Replacement
======================= ===== ======== ========== ===========
Workload                3,995 2,011    1,688      296
``allocation``, burst   217   76       67         74
``region_burst``        219   71       72         76
======================= ===== ======== ========== ===========

The training drops by reason and the trainings are listed below. A generation
whose footprint holds only its trigger line is read and discarded, neither
trained nor dropped, and the last column counts those. Replacement counts replaced generations of every
size, so some of them held only their trigger line and would not have trained
in any case.

======================= ===== ======== ============ ============== ======= ===========
Window                  Drops Replaced Ending queue Training queue Trained Single-line
                                       full         full
======================= ===== ======== ============ ============== ======= ===========
Workload                707   296      10           401            1,220   2,068
``allocation``, burst   97    74       0            23             67      53
``region_burst``        86    76       0            10             64      69
======================= ===== ======== ============ ============== ======= ===========

The workload's replacements also show a weakness of the plan. Section 5.2
derives a refill loop of seven cycles, in which three free entries a memory
cover about 0.4 allocations a cycle and the three memories about 1.3, more
than the workload's one new region a cycle. The workload still replaced 296
generations in 4,563 cycles, one in about 15 cycles. The loop assumes that
every retire read is granted at once and that allocations spread evenly over
the memories. The probe of finding C11 measured both. The allocations spread
evenly, and the reads were the limit.

The cost of training replaced generations was estimated below from the plan
of release 1.0, before release 2.0 found the unused upper rows of the
accumulation memories. None of it was built. Release 2.0 keeps the replaced
rows instead of reading them early, adds 1,860 cells, and gives its figures in
the Design Plan, sections 14.6 and 14.7.

- The replaced rows must be read before the allocation overwrites them. The
  new trigger row is written in cycle 2 and the new footprint row leaves the
  write queue a cycle later (sections 3.2 and 5.1). A footprint read can take
  the macro's read port ahead of a retire read, which delays the refill. The
  trigger macro is single-ported, and its port goes to allocation writes
  first, which in a burst already leaves four operations on three ports
  (section 6.1). The read would need two-port trigger macros, which means new
  macros and a new floorplan, or a flop copy of the 96 triggers, 2,688 flops
  with their read multiplexers and an estimated 5,000 to 6,000 cells. A stall
  of the allocation is excluded, since the Interface never stalls the access
  ports.
- Once read, a replaced generation's data must be held, since its rows are
  rewritten at once. With up to two replacements and two retire reads a cycle,
  the training queue would take up to four generations a cycle instead of two.
  If the saved records waited in the ending queue instead, each cycle could
  add five records, and the bound of section 3.3 would become 10 + 2 x 5 = 20
  entries, or a start mark of 6 in the 16-entry queue.
- Each training takes two bank cycles, and the banks give about 0.37
  trainings a cycle (section 6.2). Of the 3,689 generations read in the
  workload (3,995 less 296 replaced and 10 dropped at the ending queue), 1,621
  or 44% held more than their trigger line. At that share about 130 of the 296
  replaced would reach the training queue, and at its drop share of 401 of
  1,621 (25%) about 100 would train, 8% over the 1,220 trainings, or 0.29
  trainings a cycle against 0.27. In the bursts the training queue is already
  the limit, so most of the added trainings there would be dropped in it
  instead. A larger gain needs more pattern-table write bandwidth, more bank
  ports or banks, which adds macros to the fixed outline.

..
   ==========================================================================
   plan.rst
   Design plan of Parsnip-PFE with floorplan and clocking
   ==========================================================================

=======================
Parsnip-PFE Design Plan
=======================

1. Design
=========

Parsnip-PFE is the footprint prefetch engine of one last-level cache slice. It
observes the slice's two tag pipelines and its eviction notices, learns which
lines of each 4 KB region are touched after the access that opened the region
(the trigger), and replays that footprint as prefetch requests when the same PC
signature and offset open a region again. What is seen at the ports and
registers, including the outcome wherever requests meet on one resource, is
specified in the Parsnip-PFE Interface. This plan specifies the implementation
behind it.

The block is one flat level in ASAP7. It runs at 1.12 GHz (a period of 893 ps)
at the SS corner (0.63 V, 100 C) and holds about 80,000 cells and 38 SRAM
macros. It is released twice, as A0 in the original outline and as B0 in an
outline that gives up a strip of 4% of the width at the east edge.

The following names are fixed. The constraints, layout scripts, sign-off
configuration and testbench use them as written.

================ ===================================================================
Item             Name
================ ===================================================================
Level            ``pfe``, top module ``pfe``, one flat level
Steppings        ``a0`` (original outline), ``b0`` and ``c0`` (narrow outline)
Clocks           ``clk_llc`` (1.12 GHz), ``clk_cfg`` (400 MHz, asynchronous to ``clk_llc``)
Resets           ``rst_llc_n``, ``rst_cfg_n`` (active low, asynchronous inputs)
Modes            ``func``, ``shift`` (both clocks at 100 MHz, ``scan_en`` high)
Supplies         ``VDD``, ``VSS``
Sizing parameter ``ENTRIES``, accumulation-table entries, 96 (64 to 96 from release 2.0)
================ ===================================================================

Two kinds of figure appear in this plan. Planning figures are derived here from
the macro sizes, the ASAP7 Liberty tables and the cell area of the synthesized
netlist. They cover region widths, densities, gate and wire delays and IR
drops. Measured figures name the run that made them. Unless another run is
named, synthesis, floorplan and placement figures come from the
continuous-integration run on commit a859be3, which synthesized 80,962 cells
(17,351 flops and 2,622 clock gates) at 96 entries. The macros have a
typical-corner Liberty view only, so every timing or power figure that rests on
them is an estimate, and sign-off derates them by 10%.

The RTL is frozen as of commit ecc6c97. It replaced the first freeze, commit
2c85465, since the four-state reset simulation of the layout netlist found the
power-up sweep without a known start (section 4.4, and finding C8 of the Design
Review). A later change to it needs a reason from a report, a review finding or
a failing test. The A0 outline that the first frozen RTL gave at 58% is a die
of 368.334 x 179.280 um and a core of 364.014 x 174.960 um (section 7.1, Run
F2). It is fixed from then on, and the netlist of the second freeze is laid
out in it.

2. Addressing
=============

Addresses are 48-bit physical addresses, and the ports carry line addresses of
42 bits (address bits 47 to 6). The region number is the upper 36 bits of the
line address and the line offset the lower 6 bits, so a region holds 64 lines.
The slice hash is not known to the block, so the accumulation table keeps the
whole region number.

The pattern table is indexed by a 9-bit set index hashed from the PC signature
and the trigger offset, and each way is tagged with a 6-bit region hash folded
from the region number. Both functions are given in the Interface, section 3.2.
Index bit 0 selects the bank and bits 8 to 1 the row, so one row of a bank's
macros holds one set.

The fields and the places that hold them are listed below.

============== ==== ======================================== ===============================================
Field          Bits Origin                                   Held in
============== ==== ======================================== ===============================================
Line address   42   Port                                     Capture flops
Region number  36   Line address bits 41 to 6                Accumulation tags, lookup queue, burst queue
Line offset    6    Line address bits 5 to 0                 Bit position in every footprint
PC signature   16   Port                                     Trigger macros, pattern-table tags
Region hash    6    XOR of the six 6-bit fields of the       Trigger macros, pattern-table tags
                    region number
Set index      9    Hash of PC signature and offset          Bank (bit 0) and row (bits 8 to 1)
Footprint      64   One bit a line                           Footprint macros of both tables, burst queue
============== ==== ======================================== ===============================================

3. Units and pipeline
=====================

3.1 Units
---------

The block is divided into the units below. Each module is in a file of its own
name, and every macro, clock gate and synchronizer sits behind a wrapper.

====================== ============================ ====================================================
Unit                   Modules                      Contents
====================== ============================ ====================================================
Observation input      ``pfe_obs_input``            Capture flops for ``acc0_``, ``acc1_`` and
                                                    ``evict_`` along the west pins
Accumulation table     ``pfe_acc_table``,           96 region tags with valid and referenced bits in
                       ``pfe_acc_search``,          flops, three search keys a cycle, hit detection,
                       ``pfe_acc_alloc``,           allocation, free pool, second-chance retire engine
                       ``pfe_acc_retire``           and the ending queue (16 entries)
Accumulation memories  ``pfe_acc_memory``,          Three footprint macros, each with a 5-entry merging
                       ``pfe_acc_write_queue``,     write queue, and three trigger macros
                       ``pfe_mem_acc_footprint``,
                       ``pfe_mem_acc_trigger``
Lookup queue           ``pfe_lookup_queue``         8 triggers waiting for the pattern table, at the
                                                    accumulation table's east side
Pattern table          ``pfe_pattern_table``,       Two banks with their read and hold registers, one
                       ``pfe_pt_bank``,             port arbiter, a pending training and two training
                       ``pfe_pt_bank_arbiter``,     slots a bank, the sweep, the training queue (8
                       ``pfe_pt_tag_ways``,         entries), the lookup pipeline and the vote
                       ``pfe_pt_footprint_ways``,
                       ``pfe_pt_vote``,
                       ``pfe_train_queue``,
                       ``pfe_mem_pt_tag``,
                       ``pfe_mem_pt_footprint``
Burst queue            ``pfe_burst_queue``          16 predicted footprints with their region numbers,
                                                    the issue engine and the output register
Configuration endpoint ``pfe_cfg_endpoint``         Packet decode and response in ``clk_cfg``, request
                                                    side of the handshake
Register block         ``pfe_reg_block``            Registers and counters in ``clk_llc``, acknowledge
                                                    side of the handshake
Wrappers               ``pfe_clock_gate``,          Clock gate with test enable, two-stage synchronizer,
                       ``pfe_sync``,                reset synchronizer
                       ``pfe_reset_sync``
====================== ============================ ====================================================

3.2 Accumulation and lookup
---------------------------

An access that opens a region in cycle 0 reaches the prefetch port as shown
below, with the pattern table idle and the burst queue empty. Each step
completes at the end of its cycle.

===== ========================================================================= ==================
Cycle Step                                                                      Place
===== ========================================================================= ==================
0     Access valid at the west pins, captured at the end of the cycle           West edge
1     Three keys (both accesses and the eviction) compared with all 96 tags     West
      and the two pending registers. Hit detection, allocation of the entry
      offered for this cycle into a pending register. Footprint update and
      trigger row registered for the memories
2     Pending register written into its entry's tag and valid bit. Update       West to banks
      into the write queue, trigger row written to its macro. Lookup request
      from the pending register to the lookup queue head: bank grant, set
      index, macro address
3     Macro read into the read registers, or the set already held there.        Bank channels
      Write queue writes the footprint row
4     Full-tag and PC-and-offset compare in the tag channels. Hit vectors to    Bank channels
      the footprint channels, per-way masking and per-line partial counts
5     Partial counts summed in the centre, threshold compare, longest-match     Channels to centre
      select, trigger bit cleared, prediction registered
6     Burst queue write, or bypass to the issue engine when the queue is empty  Centre, north end
7     First two lines into the output register                                  North edge
8     ``pf_valid`` at the port                                                  North edge
===== ========================================================================= ==================

The allocator offers up to two entries a cycle ahead, each in a different
accumulation macro, one for each access port. A new generation spends its first
cycle in the pending register of its port's offer, which is searched beside the
table, so in cycle 1 the search result reaches only a few tens of registers
(pending registers, update and trigger registers, event flags) and never the
96 entries. An access to the same region in cycle 1 at the port is searched in
cycle 2 and hits the pending register. The Interface gives 8
cycles from trigger to the first ``pf_valid``, against a limit of 9, so one
cycle is kept for a stage that timing closure may add. A stage added there
changes the Interface figure as well.

3.3 End of a generation
-----------------------

A generation ends when an eviction notice hits its entry, when the retire
engine retires the entry, or when an allocation replaces it. An eviction or a
retirement invalidates the entry and places its macro and row in the 16-entry
ending queue, in the order of the endings. The two oldest entries of the queue
are read in order, up to two a cycle. The head is read in the first cycle in
which its trigger macro's port is free of an allocation write and its row is
not leaving the footprint write queue. The second is read only in a cycle in
which the head is read, and only from another macro. The trigger row and the
footprint row are read together, and every write still queued for either row is
merged into the data read. The entry returns to the free pool in the cycle
after its read. A footprint that holds only its trigger line is discarded.
Every other ended generation goes to the training queue with its PC signature,
offset, region hash and footprint, up to two a cycle.

The retire engine starts a retirement only while the ending queue, with the
records still on their way to it, holds at most 10 entries. The decision is
registered a cycle ahead, and each cycle can add three records (two
retirements and one eviction), so the two cycles that follow the check fill at
most 10 + 2 x 3 = 16 places and retirements never find the queue full. An eviction that finds it full frees its entry at
once, and its generation is not trained. In releases 1.0 and 1.1 a replaced
generation is not trained either, and both are counted in ``TRAIN_DROPS``.
The requirements have a replaced generation trained as well (Design Review,
finding C10). Release 2.0 trains it through the same queue (section 14).

3.4 Training
------------

Each bank has a pending register and two training slots. The pending register
takes the training at the head of the training queue when that training is for
its bank and the register is empty, so trainings leave the queue in the order
of their endings. A slot takes the pending training when it is free or writes
in that cycle, unless the other slot holds a training to the same set. A slot
carries its training through the steps below, where R is the cycle in which the
slot reads its set.

===== =========================================================================
Cycle Step
===== =========================================================================
R     Bank granted to the training, set read. A lookup of the same set in the
      same cycle shares the read
R+1   Macro data loaded into the read registers
R+2   Full-tag compare with the training's tag in the tag channels. The written
      way is chosen (the full-tag hit, else the lowest invalid way, else the
      lowest way of the largest age). The slot's hold registers take the eight
      tag rows with the new tag and ages already merged, the partner way's
      footprint and the way number
R+3   Bank granted again, tag rows and the written way's footprint row written
      from the hold registers
===== =========================================================================

A training therefore uses its bank in two cycles, R and R+3 or later, and
lookups use it in between. The older slot goes first among reads and among
writes, and a write goes before a read. With two slots a bank can overlap one
training's read with the other's write cycles. A slot is freed by its write and
can take the next training in the same cycle, so trainings to one set start at
most once every four cycles.

3.5 Configuration access
------------------------

The configuration endpoint decodes a request in ``clk_cfg``, loads the write
flag, address and data into its crossing registers and raises its request
level, on the edge that loads the last of them. The level reaches the register
block through a two-stage synchronizer, and the register block performs the
access at the next ``clk_llc`` edge. On that edge it loads the read data and
error flag into its own crossing registers and raises its acknowledge level,
which reaches the endpoint through a two-stage synchronizer. The endpoint
sends the response and lowers its request, and the register block lowers its
acknowledge once it sees the request low. The crossing registers have no reset
and change only when a new transfer starts (section 8.5).

Counter events are registered in the units that produce them and again at the
register block, which adds them one cycle later. An ended generation passes
through the most registers on its way, so a counter lags its event by up to
four ``clk_llc`` cycles, the bound that the Interface gives in section 6. A
read adds the events already registered at the register block, so it returns
every event counted up to that edge.

4. Memories
===========

4.1 Macros
----------

The 38 macros are the ASAP7 platform's memories listed below. The project
writes its own behavioural model of each, since the shipped models are wrong or
missing.

========================= ===================== ===== ============= ==================================================
Use                       Macro                 Count Size (um)     Word
========================= ===================== ===== ============= ==================================================
Accumulation footprints   ``fakeregfile_64x64`` 3     8.36 x 28.00  64 line bits, masked write port, separate read port
Accumulation triggers     ``fakeram7_64x28``    3     14.63 x 6.00  PC signature (16), trigger offset (6), region hash (6)
Pattern-table tags        ``fakeram_256x64``    16    16.72 x 42.00 Two ways of 32 bits: valid, PC signature (16),
                                                                    offset (6), region hash (6), age (3)
Pattern-table footprints  ``fakeram_256x128``   16    16.72 x 84.00 Two ways of 64 line bits
========================= ===================== ===== ============= ==================================================

Their areas add up to 702 + 263 + 11,236 + 22,472 = 34,673 um2. All four have
their pins on one vertical edge on M4 and block M1 to M4 over their whole area.

4.2 Accumulation memories
-------------------------

Entry i of the accumulation table is held in macro i mod 3, row i div 3, in
both the footprint and the trigger array, so entries allocated one after the
other fall in different macros. At 96 entries each macro holds 32 entries in
rows 0 to 31. Releases 1.0 and 1.1 leave the upper 32 rows unused, and release
2.0 gives each entry its second row there (section 14.2). The three macros are kept
for their ports rather than their rows (section 12).

A footprint macro takes one masked write a cycle and has a separate read port,
which only retirement uses. A hit update writes its line's bit alone. An
allocation writes the whole row, with the trigger line set and every other bit
clear, so no bit of the previous generation survives and the macros need no
clearing at power-up. Each footprint macro has a 5-entry write queue (4 in
releases 1.0 and 1.1, section 14.1) that merges writes to one row and writes
one row a cycle. An allocation row takes the first new slot of its cycle,
ahead of a hit update that arrives with it, so a full queue drops only hit
updates, and each is counted. The allocator passes
over a macro whose queue is filling (section 5.2).

A trigger macro is single-ported. It is written once for each allocation and
read once for each ended generation. The allocation write always takes the port
in its cycle, and a retire read waits for the next free cycle. The chip enable
``ce_in`` of trigger macro m is high only in a cycle with a granted retire read
of that macro (``read_here``) or a trigger write to it (``trigger_busy[m]``).

4.3 Pattern-table organization
------------------------------

Each bank holds eight tag macros and eight footprint macros. Way w of a set lies
in tag macro w div 2 and footprint macro w div 2 of its bank, in the lower half
of the word for even w. A lookup reads all 16 macros of one bank, 8 x 64 +
8 x 128 = 1,536 bits.

Every macro has a read register beside its pins, loaded by every read of the
bank, lookup or training. The bank remembers which row its read registers hold,
and a training write to that row makes them stale. Each training slot has its
own set of hold registers, which keep its write data from its compare until
its write: 8 x 64 tag bits, the 64-bit footprint of the written way's partner
and the 4-bit way number, 580 bits a slot and 1,160 bits a bank. The macros
have no write mask, so a write always rewrites both ways of a word, and the
partner way comes from the hold registers.

4.4 Power-up clearing
---------------------

The tag macros come up with arbitrary contents, so a sweep writes zero to one
row of every tag macro of both banks each cycle. While the synchronized reset is
asserted, the sweep's row counter is held at row 0 and its flag is set, so both
are known from the first edge of the reset whatever the power-up state, in
four-state simulation too. The sweep writes rows 0 to 255 in the 256 cycles
after the synchronized reset ends. ``STATUS`` bit 0 is high from the reset until
the last row is written. Lookups and trainings wait in their queues until the
sweep ends, and one that finds its queue full is dropped and counted, so the
access ports never stall (Interface specification, section 7.1). The pattern
table's ``table_ready`` admits the queue heads to the banks. It is low in every
``clk_llc`` cycle in which the pattern table's ``reset`` is high and in every
cycle in which ``sweep_active`` is high. The footprint
macros are not cleared. A way whose tag is invalid does not vote, rewriting it
as a partner changes nothing, and the masking in the channels turns its unknown
bits into zeros in four-state simulation.

Until the A0 closure, the sweep ran during the reset from the first edge at
which the reset was seen, and its counter had no known start. The RTL stayed
known only because an unknown ``if`` condition takes the ``else`` branch in
simulation; the four-state reset simulation of the layout netlist left
``pf_valid`` unknown. The sweep moved after the release to give it a known
start, the one RTL change after the first freeze.

5. Hazards
==========

Every meeting of requests on one entry, set, row or queue has its outcome in the
Interface, section 4. This section gives the mechanism behind those outcomes and
the hazards inside the block that the ports do not show.

5.1 Footprint write ports
-------------------------

Two accesses a cycle need two footprint writes, and each macro takes one. The
write queue absorbs cycles in which both land on one macro, and writes to one
row merge into one slot. An allocation row must not be lost, since its loss
would leave the previous generation's bits in the row and train them as the new
region's footprint. The allocator therefore takes the two entries of a cycle
from different macros, replacements included, so each macro receives at most
one allocation row a cycle. That row takes the first new slot of its cycle,
ahead of a hit update that arrives with it, and slot 0 is written in every
cycle, so a slot is always free for it. Rows leave in the order they came.

5.2 Trigger ports and the free pool
-----------------------------------

Each accumulation macro keeps at least three free entries, 9 of the 96. A
macro gives up at most one entry a cycle, because the two allocations of a
cycle come from different macros. Each macro has its own retirement pointer,
which takes the oldest entries first in second-chance order, and retires at
most one entry a cycle. Up to two retirements start a cycle, in different
macros. A victim that was hit after the engine chose it keeps its second
chance while its macro still has a free entry.

Each memory m registers its next victim and its free count at every
``table_clk`` edge. The registered ``victim`` is the first row at or after
``pointer``, wrapping, that is valid, unclaimed (no ``slot_a_entry``,
``slot_b_entry`` or ``entry_pending``) and unreferenced, or failing that the
first valid unclaimed row in the same order. When the pointer advances
(``advance``), the search starts at ``pointer_after`` and leaves out the
current victim. ``free_entries`` equals, one ``table_clk`` cycle later, the
number of rows in ``existing_rows & ~valid_rows & ~ending_rows &
~pending_rows``.

The refill is slower than the allocation. The free count is registered, so a
retirement starts two cycles after the allocation that takes a macro below
three. The retired entry then passes through the ending queue and its retire
read, and can be offered again five cycles after the retirement started, with
the read granted at once:

.. code-block:: text

   cycle t      retirement starts, entry ends
   cycle t+1    record written into the ending queue
   cycle t+2    retire read at the head
   cycle t+3    entry's ending bit cleared
   cycle t+4    entry free, chosen as the offer for the next cycle
   cycle t+5    entry allocated

From allocation to the reuse of its refill the loop is therefore 2 + 5 = 7
cycles. Three free entries cover 3 / 7, about 0.4 allocations a cycle, in each
macro, and the three macros together about 1.3 a cycle, which covers the
sustained rate of one new region a cycle. Bursts of two new regions a cycle
draw the pools down until replacements begin (section 6.1).

Measurement does not bear out the sustained case. In the sustained workload
of the ECO 1 copy, at one new region a cycle, 296 of 3,995 generations ended by
replacement in 4,563 cycles (Design Review, finding C10). A probe bound into
the block in that run (4,015 cycles of the table clock) measured the loop. The
allocations spread evenly, 1,339, 1,361 and 1,301 over the three macros, so
the assumption that fails is the one of a read granted at once. The figures
are listed below.

======================================================== ========== ========
Step                                                     Measured   Derived
======================================================== ========== ========
Free count below three to retirement start, mean cycles  3.2        0
Retirement start to retire read granted, mean cycles     11.0       2
Retirement start to entry free, mean cycles              13.0       4
Retire reads granted a cycle                             0.92       1 or more
Ending queue, mean records                               10.0
Cycles below the mark held by the queue's room rule      73%
======================================================== ========== ========

The loop is therefore about 2 + 3.2 + 13.0 + 1, or 19 cycles, not 7. The
allocation write takes a trigger port in every cycle, and the head of the
ending queue waited behind one in 1,229 of 3,989 cycles in which it was
ready, while the second read went only behind a granted head and in another
macro (granted in 932 of 3,937 cycles). Retire reads thus reach 0.92 a cycle
against one ending for each new region. The queue stands near its admission
mark of 10, the room rule holds retirement back, and the free pools run out.
At 19 cycles three free entries a macro cover 3 / 19 of an allocation a cycle,
0.47 for the three macros, against the workload's one, so replacements make
up the rest. Most of them, 263 of the 296, came from a lone new region on the
port whose offered slot was a replacement, while the other port's slot held a
free entry, since the slots are given to the ports a cycle ahead. The rates
of section 6.1 count one read for each ending, which holds, and the shortfall
is in the order of the reads, not in their number.

The design of release 1.0 is unchanged. Release 2.0 trains the replaced
generations (section 14) but keeps the read order and the slots, and
section 14.6 gives its figures.

When allocations outrun retirements and a macro has no free entry, the
allocation replaces the entry at that macro's retirement pointer. The allocator
ranks the macros in this order: not a macro whose footprint write queue is
filling, then a free entry over a replacement only, then not the macro of the
next retire read, then not the macro of the read after it, then the emptiest
footprint write queue, then the most free entries, with a tie going to the
lower macro number. The best macro goes to the port that last allocated
alone, since its trigger write would otherwise keep landing on the macro of an
upcoming retire read. The new trigger write is never delayed or dropped. An
access that misses in a cycle in which no macro offers an entry is dropped and
counted in ``UPDATE_DROPS``. This needs every eligible entry of the macros to
be ending, pending or offered, which does not occur with 96 entries and at
most 16 ending.

A queue is filling when it holds four rows, or three while its macro holds one
of the cycle's slots. An allocation's full write enters the queue in the cycle
after its search, two cycles after its slot was ranked, and each port adds at
most one update a macro a cycle. Hit updates to a row still queued merge
into it. A macro that took the new regions of several cycles running, while
the other port hit regions of that macro whose rows are not queued, would gain
a row a cycle and drop a hit update at its sixth. The filling term ranks
first, so a filling macro takes a slot only when no other macro offers an
entry. With at most one hit update a cycle for each macro, no queue then holds
five rows in a cycle in which two updates reach it, and two queues are never
filling at once, since they never hold more than six rows between them
(Design Review, finding G7). The retire-read terms alone would send every new region to
the third macro while the next two reads name the other two, which the
sustained workload does for cycles at a time.

Where the filling macro is the only one with free entries, which is the usual
state of a full table that turns over by retirement and replacement, the new
region replaces a generation of another macro and the free entries wait until
its queue is no longer filling. A free entry ranked first would let that macro
take the new regions of consecutive cycles, and the workload of Parsnip-PFE
Interface, section 3.4, with the table full then dropped hit updates in 78 of
96 runs (probe K3, runs/c0_full_table.rst). The rank changes which generations
are replaced. Over seeds 1 to 12 the workload window's replacements fall on
the mean, from 639.8 to 551.5, and at the bench's seed they rise from 420 to
569 (section 14.6). A macro whose queue other traffic keeps at four rows, such
as hits on its older regions in every cycle, is passed over for as long as
that lasts, and its free entries wait while the other macros' generations are
replaced.

5.3 Reads of rows being written
-------------------------------

A retire read of a trigger or footprint row merges every write queued for that
row, so the trained tag and footprint are those of the ending generation. A read
of the row that the write port writes at the same edge waits one cycle. An
assertion in each memory wrapper flags a read and a write of one row in one
cycle.

5.4 Pattern-table banks
-----------------------

Each bank has one port. Lookups have priority, and a training uses the port in
its read and write cycles when no lookup needs it. A lookup of the set held in
the bank's read registers, with no training write to that set since, is served
without a bank read, and a training read of the set that a lookup reads in the
same cycle shares that read. This leaves the port to trainings when one PC
signature streams at one offset and every lookup and training falls on one
set.

A training that has waited 32 cycles in its slot takes the port from a lookup,
but only while the lookup queue has at least two free entries, one for each of
the training's two bank cycles. A forced training therefore delays lookups by at
most two cycles, and only when the queue can hold them. A bank has at most two
trainings in flight, never two to one set, and trainings to one set are
applied in the order of their endings.

5.5 Training writes
-------------------

A training reads its set in cycle R and writes it in cycle R+3. Lookups of other
sets of the bank read in between and replace the read registers. The training's
rows are therefore copied into the hold registers in cycle R+2, while the read
registers still hold them, and the write takes its data from the hold registers
only. Lookups cannot load the hold registers, and each of the bank's two
training slots has its own hold set, so two trainings in flight never share
one.

5.6 Full queues
---------------

A trigger that finds the lookup queue full still allocates its entry, and its
lookup is dropped and counted. An eviction that finds the ending queue full,
and a training that finds the training queue full, are dropped and counted in
``TRAIN_DROPS``. A prediction that finds the burst queue full is dropped and
counted in ``BURST_DROPS``, so the lookup pipeline never stalls and needs no
back-pressure path. The output register holds its request while ``pf_valid`` is
high and ``pf_ready`` low.

5.7 Trigger line
----------------

Every trained footprint holds its trigger bit, and the access that opened the
region has already requested that line. The vote clears the trigger offset's
bit in cycle 5, before the burst queue, and a prediction left with no bit is
dropped.

6. Rates and budgets
====================

6.1 Rates
---------

The sustained rate is two accesses and one lookup a cycle. The following table
gives the demand that this rate places on each shared resource and the capacity
planned for it.

===================== ============================================ ===================================== ===========================
Resource              Demand                                       Capacity                              Outcome
===================== ============================================ ===================================== ===========================
Tag search            3 keys a cycle                               3 comparators an entry, 288 of        Matched by construction
                                                                   36 bits and 6 at the pending
                                                                   registers
Footprint write ports 2 writes a cycle, one an access              3 a cycle, one a macro                67% load
Trigger macro ports   1 allocation write and 1 retire read a cycle 3 a cycle, one a macro                67% load
Pattern-table banks   1 lookup read a cycle, 2 cycles a training   2 bank cycles a cycle                 1 cycle a cycle for training
Training              About 1 ended generation a cycle             About 0.37 trainings a cycle          About a third trained
Burst issue           About 1 line and 1 transfer a cycle          2 lines and 1 transfer a cycle        50% of lines, all transfers
===================== ============================================ ===================================== ===========================

The tag search is sized to the demand by construction. The footprint and
trigger ports carry their sustained demand with one port in three to spare,
and bursts of two new regions a cycle draw on the write queues and the free
pool. In such a burst each cycle needs two allocation writes and up to two
retire reads, four operations on three trigger ports. The allocation writes go
first and leave one port for retire reads, so the refill falls to at most one
entry a cycle while two are taken. The nine free entries then last about nine
cycles, after which replacements begin.

6.2 Training rate
-----------------

At one lookup a cycle the two banks give two bank cycles a cycle, and lookups
take one of them, so one bank cycle a cycle is left for training. A training
needs two, which bounds training at 0.5 a cycle. The two slots of a bank do not
bind, since one slot can read while the other waits to write. The rate reached
is lower, and the Interface states about 0.37 a cycle with the sets spread
evenly over both banks. A training can use only a cycle in which its bank has
no lookup read, and trainings leave the queue in order, so a training whose
bank's pending register is full holds back those behind it for the other bank.
With the table full, each new region ends one generation, so at one trigger a
cycle about one generation ends a cycle, and about a third of them can be
trained. The 8-entry training queue absorbs short bursts, and the rest are
dropped and counted in ``TRAIN_DROPS``. The sustained workload prints the
share that trained, 1,194 of 4,003 ended generations (0.30 a cycle, with
lone-trigger generations among those not trained) in the continuous-integration
run on commit a859be3.

Two patterns sit at the edges of this figure. When one PC signature streams at
one offset, every lookup and training falls on one set. The lookups are served
from the read registers, except the first after each training write, whose read
also serves the next training. The bank is then free for the trainings, and
the set is trained once every four cycles, 0.25 a cycle, the limit of one
training to a set in flight. The testbench's pattern run measured 0.174 a cycle
for this case in the continuous-integration run on commit a859be3, and the
shortfall is open. When every lookup
falls on one bank but on different sets, lookups take that bank's every cycle.
Its trainings then run only when forced, while the lookup queue has two free
entries. Once the queue holds more, lookups keep the bank and the surplus
trainings are dropped.

6.3 Burst issue and drain
-------------------------

At two accesses and one trigger a cycle a generation receives two accesses on
average, its trigger and one more, so a trained footprint holds about two
lines and a prediction about one once the trigger line is cleared. The port
therefore carries about one line a cycle against its two. The issue engine sends
lines of one footprint at a time, so every prediction takes at least one
transfer, and at one prediction a cycle the transfers are fully used. Longer
footprints and cycles with ``pf_ready`` low are absorbed by the 16-entry burst
queue, beyond which predictions are dropped (section 5.6). A full footprint of
63 predicted lines drains in ceil(63 / 2) = 32 transfers, 32 cycles with
``pf_ready`` high.

6.4 Port budgets
----------------

The port budgets are the specification's and count from the mean clock arrival
at the registers. The following table gives what each leaves inside the block at
the SS corner, after 27 ps of uncertainty, a 35 ps setup time and a 110 ps
clock-to-output.

================================ ============ =============================== ================================================
Ports                            Budget       Left inside the block           Use
================================ ============ =============================== ================================================
``acc0_``, ``acc1_``, ``evict_`` 360 ps in    893 - 360 - 27 - 35 = 471 ps    Pin to capture flop, flops along the west pins
``pf_ready``                     400 ps in    893 - 400 - 27 - 35 = 431 ps    Select of the output register's next state
``pf_valid``, ``pf_line*``       400 ps out   893 - 400 - 27 - 110 = 356 ps   Output flop to pin, flops below the pins
``cfg_``                         1.25 ns      2500 - 1250 - 27 - 35 = 1188 ps Pin to endpoint flop and back
                                 each way
================================ ============ =============================== ================================================

6.5 Cycle-1 timing
------------------

The search in cycle 1 is planned as the block's longest path, since an access in
the next cycle must see the entry that it allocates and no stage can be added.
Each key bit fans out from its capture flop to the 96 entries and the two
pending registers, 98 loads on each of 108 nets. Each entry compares 36 bits,
the hit of each key is an OR of 96 compares, and the miss selects the offered
entry into a pending register and sets the update and trigger registers. No
search result reaches the 96 entries in the same cycle (section 3.2), which
removes the write-enable broadcast that the path had at 192 entries.

The table below splits the worst placed path into these steps. It runs from
``acc0_line`` bit 20 in the capture flops to the valid of the second port's
update. Placement gave it at SS with scan flops, 5% on-chip variation in every
delay, 27 ps of uncertainty and ideal clocks.

================================================================ ===========
Step                                                             Delay (ps)
================================================================ ===========
Capture flop clock to output                                     42
Key fan-out to 98 loads, six inverters placed by repair          241
36-bit compare, AND-OR terms and a 5-input AND                   193
Hit, OR of 96 compares and the miss                              192
Offer select, update valid and its register input                133
Flop setup                                                       26
Data path                                                        827
Setup uncertainty                                                27
Total against a period of 893                                    854
Slack                                                            39.5
================================================================ ===========

The path has no clock skew yet, and the clock tree must keep the skew within
the west region under the 39.5 ps left. Before the RTL is frozen, the placed
slack of this path at SS, with scan flops, clock gates, 5% on-chip variation
and 27 ps of uncertainty, must be no worse than -45 ps (5% of the period), so
that repair can close it. The placed figure meets this with 84.5 ps to spare.
The synthesis estimates of the sizing run (Run S1) gave +1 ps at 192 entries
and +2 ps at 96 with the earlier search, so the entry count was set by the cell
count and not by this path.

7. Floorplan
============

7.1 Outline
-----------

Utilization is the area of the standard cells, taps included and fill and decap
excluded, over the core area that macros and hard placement blockages leave
free. Under this reading, removing 4% of the width takes the block from 58% to
about 64%. The outline is a rectangle of about 2:1, long side east-west, and is
fixed from the first synthesis. The figures below derive it from the planning
figures, with the cell and macro areas of the floorplan report of the sign-off
run on commit 19c850d (Run F2), which ran the layout flow from synthesis
through detailed route with ``make signoff``.

The cell area is taken from the synthesized netlist, with every flop counted at
the area of its scan twin, 13,543.1 um2. Repair and the clock tree add 5%
(677.2 um2), and every macro input takes three ``BUFx2`` hold buffers (858.6
um2). Taps at both ends of every row piece and along the longer pieces add an
estimated 359.8 um2, so cells and taps come to 15,438.7 um2. The layout
settings record why the room is three buffers an input. Five left the routed
A0 at 55.1% and 2.2 left it at 59.1%, since a denser core takes more repair,
while three give 57.6%.

The core is at least 170 um high, so that two footprint macros (168 um, and
168.19 um with the gap of 0.192 um between them) stack in one column, and its
height is a multiple of 2.16 um, the least common multiple of the row height
(0.27 um) and the M4 track pitch (0.048 um) that keeps macro pins on tracks.
For an aspect ratio of 2.0 the height would be the square root of (15,078.9 /
0.58 + 34,673.1) / 2, 174.2 um, which rounds up to 174.96 um. Every column fills
the core height, with its macros flush with the north edge, 0.192 um apart, and
a hard blockage below them. A tag column of four macros is 168.58 um high and
leaves 6.384 um, 4 x 16.72 x 6.384 = 426.96 um2 for the four tag columns. A
footprint column of two macros is 168.19 um high and leaves 6.768 um, 8 x 16.72
x 6.768 = 905.29 um2 for the eight footprint columns. The accumulation column
of 102.96 um leaves 72.00 um, 14.63 x 72.00 = 1,053.36 um2, so the blockages
take 2,385.6 um2 in all. The core area is then

.. code-block:: text

   free area  = 15,438.7 / 0.58                    = 26,618 um2
   core area  = 26,618 + 34,673 (macros) + 2,386   = 63,677 um2
   core width = 63,677 / 174.96                    = 363.95 um

The width is solved together with the tap estimate, which grows with it, and
lands on 363.95 um. Laying the regions of section 7.2 on the site grid of 0.054
um widens the core to 364.01 um, with 26,629.2 um2 free and 57.98% planned. The
A0 core is therefore 364.01 x 174.96 um, an aspect ratio of 2.08 within the
range of 1.8 to 2.1. The die adds a margin of 2.16 um on each side, 368.33 x
179.28 um. These figures are those of the floorplan report of Run F2.

The routed A0 of Run F2 stands at 57.6%, 15,333.2 um2 of cells and taps over
26,630.6 um2 free. On the flow's own extracted wires it has a setup slack of
+38.6 ps at SS and hold slacks of +19.9 ps at SS and +9.8 ps at FF, and the
router ends with no violation.

7.2 Regions
-----------

The data flows from west to east and then north. From west to east the A0 core
holds the regions below, which add up to its width. The macro columns take
14.63 + 12 x 16.72 = 215.27 um, and the halos of the 15 macro edges that face
rows take 15 x 0.54 = 8.10 um. Columns that stand side by side without a
channel keep a gap of 0.216 um, since their M1 to M4 obstructions reach the
macro edge and a closer gap breaks the M4 spacing to wide metal. The four such
gaps take 4 x 0.216 = 0.86 um. The remaining 363.95 - 215.27 - 8.10 - 0.86 =
139.72 um goes to the west region, the six channels and the centre in
proportion to their logic, so that all stand at one density. The logic is split
by unit from the netlist, each grown by 5% and given the hold buffers of the
macros that it faces. This gives 6,760.6 um2 to the west region, 5,781.0 um2 to
the channels and 2,537.2 um2 to the centre, 15,078.8 um2 in all. A channel is
then 139.72 x 5,781.0 / 15,078.8 / 6 + 2 x 0.54 = 10.008 um, 10.010 um on the
site grid. Every column starts on the site grid, so the gap of 0.216 um between
columns that abut becomes 0.236 um, and a bank is 6 x 16.72 + 3 x 10.01 + 2 x
0.236 = 130.822 um. The west region is 14.63 + 0.54 + 139.72 x 6,760.6 /
15,078.8 = 77.813 um, 77.814 um on the grid. Bank 1 starts where the solved
width leaves room for it, rounded up to the site grid, so the centre takes the
rest, 24.536 um, and the core edge stands 0.02 um east of bank 1 on the site
grid.

The regions are listed below.

====== ============ =============== ==================================================================
Region Width (um)   x (um)          Contents
====== ============ =============== ==================================================================
West   77.81        0 to 77.81      Capture flops along the west pins, the accumulation table, the
                                    lookup queue at its east side, and the six accumulation macros in
                                    a column against the east side of the region
Bank 0 130.82       77.81 to 208.64 Six macro columns in three pairs, each pair facing a 10.01 um
                                    channel
Centre 24.54        208.64 to       Burst queue and output register at the north end, training queue,
                    233.17          bank arbiters, sweep and vote in the middle, register block and
                                    configuration endpoint at the south end
Bank 1 130.82       233.17 to       As bank 0, mirrored. Its east column lies in the east strip of
                    363.99          14.56 um, which A0 allows
====== ============ =============== ==================================================================

In Run F2, after repair and detailed placement, the regions stand at 59.8%
(west), 59.8% (bank 0), 60.2% (centre) and 52.3% (bank 1), before hold buffers.
The channels hold the hold buffers of most macro inputs and the two hold sets of
each bank (section 4.3), which is why a channel is 10.01 um wide.

7.3 Macro columns
-----------------

Each bank column holds four tag macros or two footprint macros, 168 um of
macros either way stacked 0.192 um apart, and sits flush with the core's north
edge. The columns of bank 0 are listed below from west to east, and bank 1
holds the same columns in mirror order.

====== =================== =========== =========== ======================================
Column Macros              Ways        Orientation Pins face
====== =================== =========== =========== ======================================
1      Tag 0 to 3          0 to 7      MY          Channel A, to the east
2      Footprint 0 and 1   0 to 3      R0          Channel A, to the west
3      Footprint 2 and 3   4 to 7      MY          Channel B, to the east
4      Footprint 4 and 5   8 to 11     R0          Channel B, to the west
5      Footprint 6 and 7   12 to 15    MY          Channel C, to the east
6      Tag 4 to 7          8 to 15     R0          Channel C, to the west
====== =================== =========== =========== ======================================

Each pair is a tag column and a footprint column or two footprint columns, so
the two tag columns of a bank stand at its two ends and never side by side
(section 10.2). The pairs stand back to back, 0.236 um apart (section 7.2),
and each channel holds the read and hold registers of the macros that face it,
the hold buffers on their inputs, and either the tag compare (channels A and C)
or the per-way masking and per-line counts of the footprint macros. Macros keep
R0 or MY, so their M4 pins stay on a vertical edge.

The six accumulation macros stand in one column at the east side of the west
region, with their east edges in line against bank 0's first column and their
pins facing west to the table logic. Each footprint macro sits next to the
trigger macro of the same index. The column is 14.63 um wide and 102.96 um
high, its six macros 0.192 um apart, and it stands flush with the north edge.
Like the bank columns, it has a hard blockage below it to the south edge. The
west region's rows continue beside the narrower footprint macros.

7.4 Rows and taps
-----------------

Rows are cut around every macro with a halo of 0.54 um across and one row along,
and under each hard blockage. A channel's rows are 10.01 - 2 x 0.54 = 8.93 um
long, shorter than
the 14 um below which the stock tap insertion leaves a row bare, and every cell
must lie within 30 um of a tap along both wells. The floorplan therefore ends
every row piece in a tap at both sides, channels included, and blocks any piece
that still has none.

7.5 Pins
--------

The pins lie on three edges. The east edge has none, since it abuts the snoop
filter.

===== ======== ========================================================================================
Edge  Layers   Pins
===== ======== ========================================================================================
West  M4, M6   ``acc0_``, ``acc1_`` and ``evict_`` (161 pins), spread over the whole edge from north to
               south in that order, so that the capture flops line up along it
North M5, M7   ``pf_`` (87 pins), centred over the centre region above the output register
South M5, M7   ``clk_cfg``, ``rst_cfg_n``, ``cfg_`` (68 pins), ``rst_llc_n`` and ``scan_en`` centred under
               the centre region, ``clk_llc`` near the middle of the width, and each ``scan_in`` and
               ``scan_out`` pair under the strip of its chain
===== ======== ========================================================================================

Pins alternate between the two layers of their edge, stay clear of the supply
straps of their layer and keep 10 um from the corners. West pins are spread
evenly along the edge, and north and south pins stand on a step of 0.384 um. No
north or south pin lies in the east strip of 4% of the die width, so that B0 can
keep every pin where A0 has it.

7.6 Routing over the banks
--------------------------

Over a macro only M6 runs east-west, since the macros block M1 to M4, M5 and M7
run north-south, and M8 carries power. A column of 168 um has 168 / 0.064 =
2,625 M6 tracks. The M6 straps, a VDD and VSS pair every 10.8 um, take about
11 tracks a pair, 170 in all, which leaves 2,455. With the router's 25%
reserve, about 1,840 tracks can be used.

The east-west nets of bank 0 are counted below from the units of section 3,
with the columns that each group crosses. Lookup results cross as per-line
partial counts summed in the channels (3 bits a line for a pair of footprint
macros, 4 bits for four), not as raw read data.

=============================================================== ===== =============
Nets                                                            Bits  Columns
=============================================================== ===== =============
Lookup queue head and pop, west to centre                       60    1 to 6
Training pushes, west to centre                                 186   1 to 6
Counter events and enable, west to register block               15    1 to 6
Bank control, lookup and training keys, training footprint      134   2 to 6
Partial counts of footprints 0 and 1, from channel A            192   2 to 6
Partial counts of footprints 2 and 3, from channel B            192   4 to 6
Partial counts of footprints 4 and 5, to join those of 6 and 7  192   4 and 5
Partial counts of footprints 4 to 7, from channel C             256   6
Full-tag footprint and its flag                                 65    2 to 6
Training way choice, written way and partner footprint          120   2 to 5
=============================================================== ===== =============

The totals over each crossing are then as follows.

================ ======== ============ ============ ========
Crossing         Column 1 Columns 2, 3 Columns 4, 5 Column 6
================ ======== ============ ============ ========
Nets             261      772          1,156        1,100
Share of tracks  14%      42%          63%          60%
================ ======== ============ ============ ========

The widest crossing uses 63% of the 1,840 usable tracks. Bank 1 carries no
west-to-centre traffic and peaks at about 900 nets. Had the 1,536 read bits of a
bank been sent to the centre, the crossing would have needed about 1,900 tracks.
Should the first global route still overflow over the columns, the partial
counts can be added in bank order from channel to channel, so that no more than
385 count bits cross any column. The channels also carry north-south wiring
between the macros of a column, against about 640 tracks across a 10.01 um
channel on M3, M5 and M7 (278 + 208 + 156), which the global route checks.

Placement counts more nets than this plan. The nets whose extent spans each
column of the placed A0 design are listed below, west to east. In bank 0 the
counts exceed the planned ones by 200 to 700, and the widest crossing exceeds
the 1,840 usable tracks. The Design Review gives the failing
case and the fix (finding C6).

=============== ===== ===== ===== ===== ===== =====
Column          1     2     3     4     5     6
=============== ===== ===== ===== ===== ===== =====
Bank 0 nets     477   981   1,287 1,773 1,852 1,715
Bank 1 nets     1,414 1,510 1,627 1,036 981   0
=============== ===== ===== ===== ===== ===== =====

7.7 B0 outline
--------------

B0 gives up the east 4% of A0's width to the snoop filter. Its die is the
widest on the site grid within 96% of A0's 368.334 um, 353.592 x 179.280 um,
with A0's height and origin. The core keeps the margin of 2.16 um and is
349.272 x 174.960 um (6,468 sites), 14.742 um narrower than A0's. The macros,
their columns and the blockages below them are A0's, so the free core falls
from 26,629.2 to 24,049.9 um2. B0 keeps no strip of its own, and its east edge
has no pin.

The routed cells and taps of the A0 layout that B0 starts from, 15,446.9 um2,
would fill 64.2% of B0's free core. B0 is laid out from that layout's netlist
without the buffers that A0's tree, repair and hold repair put in (section
7.8), 13,930.3 um2, and its own taps, tree and repair put back about the
1,517 um2 that A0's took, more or less as its placement needs. Two points of
B0's free core are 481 um2, a third of that amount. B0 is therefore held to
62% to 66% of its free core, where A0 is held to 56% to 58%, and the band is
checked on the routed layout.

7.8 B0 netlist
--------------

B0 starts from A0's final netlist, which has the scan flops, the 16 stitched
chains with their lockup latch, and A0's cell sizes. The floorplan stage
removes, by the names that A0's steps gave them, the buffers listed below
(B0 run B2 on commit 368e721, from A0's netlist of this release). Synthesis
buffers, the scan output buffers, the 2,622 clock gates, the lockup latch and
the 22 tie cells stay, and every port keeps its connection.

===================== ======================================== =========
Name                  Put in by                                Removed
===================== ======================================== =========
``clkbuf_*``          Clock tree                               1,152
``memory_clock_*``    Memory clock buffers of the tree step    38
``rebuffer*``         Setup repair                             5,835
``hold*``             Hold repair                              5,829
``load_slew*``        Slew and load repair                     419
``input*``            Port buffers, inputs                     193
``output*``           Port buffers, outputs                    136
===================== ======================================== =========

Placement neither swaps nor stitches scan flops in B0, so the chains keep
A0's order and the logic compares with A0's unchanged. B0's own placement,
tree and repair then buffer, size and clone gates as in A0, but rebuild no
logic: the layout tool's logic remapping, which A0's repair uses, is off for
B0 (tools/README.rst). In run B2 it was on, and the sign-off ``frozen`` check
counted 16,057 registers whose logic cones no longer matched A0's gates,
although B2 was equivalent to A0. From run B3 on, B0's netlist differs from
A0's only in buffers, sizes, clones and the clock tree.

7.9 B0 regions
--------------

B0 keeps the data flow of A0, from the west pins through the accumulation
table and bank 0 to the centre and out at the north edge, and the same column
order. The 14.742 um come from the row pieces, not from the columns, and the
pieces do not give them up alike. At A0's global route (Run F5) they held the
cells below, including taps, clock tree and repair.

========= ========== ========== =========== =======
Piece     Width (um) Free (um2) Cells (um2) Density
========= ========== ========== =========== =======
West      77.81      11,519.0   7,042.6     61.1%
Bank 0, A 10.01      1,565.6    1,015.8     64.9%
Bank 0, B 10.01      1,565.9    973.5       62.2%
Bank 0, C 10.01      1,565.6    1,075.5     68.7%
Centre    24.54      4,106.8    2,570.5     62.6%
Bank 1, C 10.01      1,565.6    979.9       62.6%
Bank 1, B 10.01      1,565.9    845.9       54.0%
Bank 1, A 10.01      1,565.6    860.3       54.9%
========= ========== ========== =========== =======

Channel C of bank 0 is the densest piece, since bank 0's channels also hold
the repeaters of the nets between the west region and the centre, and the
outer channels of bank 1 are the emptiest, since bank 1 carries no such
traffic. Narrowing every piece by 4% would have left channel C at about 72%.
B0 instead shares the 125.04 um that the columns, halos and gaps leave
(349.272 - 215.27 - 8.10 - 0.86) among the pieces in proportion to the cells
that each is expected to hold, so that all reach one density.

Run B1 took A0's global-route content above as that expectation. Its
placement put more into the west region (69.9%) and the centre (69.1%) and
less into bank 1 (57.2%) than those shares foresee. Run B2 takes each piece's content in B1's
placement plus what A0's tree and repair added to the same piece between
placement and global route. The widths are listed below.

============== ========== ========== ==========
Piece          A0 (um)    B1 (um)    B2 (um)
============== ========== ========== ==========
West           77.81      72.52      75.87
Bank 0, A      10.01      9.36       9.36
Bank 0, B      10.01      9.04       8.39
Bank 0, C      10.01      9.85       9.69
Centre         24.54      21.67      21.57
Bank 1, C      10.01      9.09       8.23
Bank 1, B      10.01      8.01       6.88
Bank 1, A      10.01      8.12       7.69
============== ========== ========== ==========

In B2 the accumulation column moves 1.94 um west, bank 0 starts 1.94 um
further west and narrows by 2.59 um, the centre narrows by 2.97 um and ends
7.50 um further west, at 227.83 um, and bank 1 narrows by 7.24 um and ends at
351.41 um, 14.74 um west of A0's. Half of the strip is so taken from bank 1, whose
outer channels A0 left half empty. The global placement density rises from
0.62 to 0.70, so that it stands some 4 points above the rows' density at
placement (58.5% in A0, 66.2% in B0) as A0's does.

B2's placement still leaves the west region (68.9%) and the centre (69.6%)
denser than bank 0 (63.3%) and bank 1 (57.7%). The placer filled the west
region further as it widened, so the widths alone do not bring the pieces to
one density, and the channels' share is bounded by their routing rather than
by their cells.

The columns keep their heights, so each still has A0's 1,840 usable M6
tracks. B2's placement counts the nets below across each column, west to
east, against A0's placement in Run F5.

=============== ===== ===== ===== ===== ===== =====
Column          1     2     3     4     5     6
=============== ===== ===== ===== ===== ===== =====
A0, bank 0      450   852   1,155 1,865 1,843 1,767
B0, bank 0      1,457 1,828 1,734 2,055 1,840 1,346
A0, bank 1      1,658 1,589 1,611 869   751   0
B0, bank 1      1,952 1,490 1,480 753   605   0
=============== ===== ===== ===== ===== ===== =====

Bank 0's first columns are crossed by far more nets than in A0. Across
column 1, 333 of the 1,457 are scan nets (97 in A0), since A0's chain order
was set by A0's placement and no longer follows B0's, and 495 come from B0's
own setup repair at placement (195 in A0). The widest crossing, 2,055 nets
over column 4, exceeds the usable tracks as A0's 1,865 did (finding C6), and
the global route of section 7.10 settles whether it routes.

A0's pins are copied in place from A0's pin stage, so the ``pf_`` pins, whose
middle stays at 223.12 um, stand over B0's centre (206.26 to 227.83 um) and
partly over bank 1's first column, which M5 and M7 cross freely. ``clk_llc``
at 188.56 um still enters under bank 0's channel C (179.85 to 189.54 um). B0
has a power grid of its own on its core, and its 322 feed points lie under the
bumps inside its die.

7.10 B0 results
---------------

Run B2 took B0 from A0's netlist to the finished layout with the flow of
commit 368e721, at 4 threads up to global route and 8 for detailed routing and
the repair after it. The flow's own timing at each stage is listed below, with
setup at SS and hold at SS and FF on the flow's estimated or extracted wires.

================== ========== ======== ============ ============ ========================
Stage              Setup (ps) TNS (ps) Hold SS (ps) Hold FF (ps) Routing
================== ========== ======== ============ ============ ========================
Placement          +37.7      0        n/a          n/a          n/a
Clock tree         +19.1      0        +18.7        +10.0        n/a
Global route       +1.5       0        +27.5        +10.5        21 tracks over 21 edges
Detailed route     +42.7      0        +24.1        +10.0        0 violations, 0 antennas
Repair after route +46.3      0        +28.6        +10.8        0 violations
================== ========== ======== ============ ============ ========================

Run B3 on commit 4489ca9 repeats B2 with the logic kept. It gives up about 35
ps of setup that remapping had won at global route, and the repair after
detailed routing no longer brings it back to B2's figure.

================== ========== ======== ============ ============ ========================
Stage              Setup (ps) TNS (ps) Hold SS (ps) Hold FF (ps) Routing
================== ========== ======== ============ ============ ========================
Placement          +34.4      0        n/a          n/a          n/a
Clock tree         +11.7      0        +22.1        +10.1        n/a
Global route       -27.9      -373.2   +28.3        +10.3        20 tracks over 20 edges
Detailed route     +12.3      0        +28.1        +10.7        0 violations, 0 antennas
Repair after route +12.3      0        +28.1        +8.6         0 violations
================== ========== ======== ============ ============ ========================

The repair after detailed routing of B3 left 26 pins over the slew limit at
sign-off, on nets that the router laid long in bank 0. From layout B6 (commit
2ccee4f) the ECO stage of B0 also repairs slew and load on the extracted wires,
in two rounds and with 10% of each limit in hand (runs/b0.rst). B6 ends at
+12.4 ps of setup at SS and +8.6 ps of hold at FF by the flow's own timing,
and sign-off run F8 reads +20.3 ps and +8.3 ps and passes every check. It
holds 64.92% of B0's free core.

Before its repair the global route read -352.9 ps at SS, against -62.0 ps for
A0 in Run F5, since the narrower bank 1 and the denser west region lengthen
the nets that repair at placement had buffered on placement estimates. The
overflow at global route is against the capacity that the layer adjustments
of the settings leave, and no edge is short of real tracks. It lies along the
east side of the west region beside the accumulation column (x of 69.5 to
78.1 um) and in bank 0's channel B, and A0's layout that B0 starts from shows
17 tracks over 16 edges. The finished B0 holds 15,586.1 um2 of cells and taps
over 24,049.9 um2 free, 64.8%, inside the band of section 7.7. The flow reads
at most 349.9 ps of ``clk_llc`` insertion at SS on the routed layout. The
project's own insertion, utilization and sign-off checks were not run on it
here.

7.11 C0 floorplan
-----------------

C0 is a new base-layer stepping in B0's outline. Its die is B0's, 353.592 x
179.280 um, with B0's core of 349.272 x 174.960 um, and every west, north and
south pin stands where B0's final layout of release 1.0 has it, on the same
layer and in the same order. The east edge has no pin. The pins stage reads
them from ``flow/b0_pins.def``, which ``scripts/pin_def.py`` writes from B0's
released final DEF once its digest matches the release (``make pins-c0``).
That file holds B0's die area, signal pins and macros and the rows at the
core's four edges, since the sign-off ``frozen`` check reads the core from
rows and needs cells to read the start at all. The check compares C0's final
layout with it for pins, pin order and outline, with no exception.

C0 is laid out from its own synthesized netlist, as A0 was, and keeps B0's
data flow, macro columns, channels and region widths: the west region of
75.87 um with the accumulation column at its east side, bank 0 from 78.03 um
with channels of 9.36, 8.39 and 9.69 um, the centre of 21.57 um and bank 1 to
351.41 um. C0's added logic, the second-row sides, shadow bits and
replacement records of section 14, belongs to the accumulation table and is
placed in the west region beside the table logic. That grows the west
region's content by about 670 um2 at global route against release 1.0's
netlist in the same flow. With B0's floorplan unchanged (run C3) the west
region stood at 71.9% after placement and 74.3% at global route, and global
route ended at -130.7 ps after repair.

C0 therefore places rows below the accumulation column, where A0 and B0 have
a hard blockage. The column is 102.96 um high and leaves 14.63 x 72.00 um =
1,053 um2 between its foot and the south edge of the core, next to the table
logic. Those rows join the west region's rows, and the free core grows from
24,049.9 to 25,103.3 um2. The bank columns keep their blockages. In run C4 the
west region stands at 66.9% after placement and global route ends at -14.0
ps after repair. Utilization is counted as in section 7.1, with spare cells
and without fill and decap cells, against B0's band of 62% to 66%.

7.12 C0 scan stitch
-------------------

C0's flops are swapped for scan flops and stitched into 16 chains by C0's own
placement. B0 kept A0's chains, whose order followed A0's placement, so that
a stitch could run from the north end of the centre into bank 0 (runs/b0.rst,
section 5): B0's longest stitch between two scan elements is 297.6 um, and
its stitches add up to 102,970 um. The first stitch follows the first global
placement, which is driven by wire length alone, as in A0. Timing-driven
placement then moves many flops far from it, and at that point C0's longest
stitch was still 192.2 um (92,561 um in all). The main-clock tail of every
chain is therefore taken apart after timing-driven placement and the tails are
dealt out again by the flops' new places (``flow/scan_restitch.tcl``), each
chain keeping its length, its ``clk_cfg`` head with the lockup latch and its
port buffers. The stitch lengths that ``scripts/scan_stitches.py`` reads from
the final DEFs are listed below.

========================================== ============= ==============
Figure                                     B0 (F8)       C0 (run C8)
========================================== ============= ==============
Stitches, all chains                       17,368        17,616
Length of all stitches                     102,970 um    60,613 um
Stitches over 50 um                        461           18
Longest stitch between scan elements       297.6 um      50.6 um
Longest stitch to or from a scan port      n/a           104.2 um
========================================== ============= ==============

Of the 18 stitches over 50 um, 17 run between a ``scan_in`` or ``scan_out``
pin and its chain, and one joins two flops of bank 1 over 50.6 um. The pins
stand under 16 equal strips of the south edge, while the flops crowd the west
region, so chains 5 to 9 start or end some 90 to 105 um from their flops.
Those are port paths with 5 ns of budget in shift.

Timing-driven placement buffers the end of some chains together with
functional loads of the last flop. The pin that feeds each ``scan_out`` port
is therefore found by walking back from the port over nets that nothing else
loads, and where that walk stops short of the last flop, the chain keeps its
last flop and only the rest of its tail is dealt out again. In run C8, 9 of
the 16 chains keep their last flop so. Run C4 moved the first pin of the old
path instead, which carried functional loads over to the new last flop, and
its layout netlist differed from synthesis at 8 registers (runs/c0.rst).

No segment of a chain ends on the first stage of a synchronizer. A tail's
end feeds ``scan_out``, and the end of a ``clk_cfg`` head feeds the chain's
lockup latch, whose data pin is a load of that stage in every mode. In run C6
the head of chain 4 ended on ``u_cfg_reset_sync.stage1``, and sign-off's
``crossings`` check failed on it, since the stitch then held only the tails
to the rule. From run C7 on the heads keep it too, and the floorplan check
finds a head that enters its lockup latch from such a stage.

7.13 Spare cells
----------------

C0 carries spare cells in the base layers, so that a later functional change
can be made in metal alone. A group holds the cells listed below, all RVT. The
kit has no two-input mux, so the AO22 with one of the two inverters serves as
one. Every input of a group is tied low by the group's own TIELO, every output
is left open, and the TIEHI is itself a spare.

========== ===== ========== ==========
Cell       Count Width (um) Area (um2)
========== ===== ========== ==========
INVx1      2     0.162      0.087
BUFx2      1     0.270      0.073
NAND2x1    1     0.324      0.087
NOR2x1     1     0.324      0.087
AOI21x1    1     0.432      0.117
OAI21x1    1     0.432      0.117
AO22x1     1     0.486      0.131
XOR2x1     1     0.648      0.175
SDFHx1     2     1.350      0.729
TIEHIx1    1     0.162      0.044
TIELOx1    1     0.162      0.044
Group      13    6.264      1.691
========== ===== ========== ==========

The groups are placed and fixed after the power grid and before global
placement (``flow/spare_cells.tcl``). Points every 4 um along every fourth row
are to be reached, and candidate places lie every 8 um along every sixteenth
row. A greedy cover takes the candidate that reaches the most points not yet
reached within 21 um, until every point is reached. Each cell of a group then
takes the free site nearest to its place, within eight rows of it, so a group
spreads over a few rows and its middle lies within about 2 um of the place.
The 21 um aim so keeps every point of the rows within 25 um of a group's
middle. In run C8 the cover takes 75 groups, 975 cells and 126.8 um2, 0.8% of
the 15,982 um2 of cells and taps. ``scripts/spare_map.py`` reads the final
DEF, finds every group whole and fixed, and reads the worst distance from any
point of the rows, every 0.5 um, to the nearest group's middle, 22.73 um in
run C8 (``make check-spares``). A copy without the group nearest the middle of
the west region reads 34.86 um and fails (``make check-spares-bad``). The
gates are marked dont_touch, so repair leaves them, and fill goes around them.

The spare flops are clocked. Each hangs on the leaf net of the nearest
functional flop behind a ``clk_llc`` clock gate, joined after global placement
(``flow/spare_clocks.tcl``), and the tree builder balances it with that net's
flops. A flop with a tied clock would stand as an unclocked register, which
sign-off's ``constrained`` check finds, and a fix can use a clocked spare on
``clk_llc`` at once. Behind a gate it toggles only while that gate is open,
so it adds nothing to idle power. The spare flops are scan flops with their
scan enable and scan input tied low, kept off the chains until a fix uses
them. The floorplan check and the scan shift simulation count the functional
scan flops alone, by the ``spare_`` name. Sign-off does not trace chains, and
its equivalence and ``rtl`` checks see the spare flops as registers with a
constant input and no load. The project's own equivalence proof passed with
them in the netlist. The spare map, one line per cell with its master and its
lower-left corner in um, is a hand-off view of C0 (``views/c0/pfe_spares.tsv``,
written by ``make views``).

7.14 Metal-only ECO on C0
-------------------------

No ECO is run in release 2.0. A later functional change to C0 is made on its
final database without new base layers. Every cell keeps its place, fill and
decap cells included, so the diffusion, poly, contact and M1 layers that the
cells draw stay as they are, and so do the supply layers M8 and M9 and every
pin. The change is made in the signal layers M2 to M7 and the vias V1 to V6.
The sign-off configuration of such a stepping holds a ``[frozen]`` table
against C0's final DEF with ``keep = ["base_layers", "pins", "outline"]``,
and ``layers = ["V7", "M8", "V8", "M9"]`` for the layers whose wires and vias
must not change. M1 can't be among them. Every pin that a change reaches is an
M1 shape of its cell, joined by a new V1 via, and the frozen check counts such
a via on M1 as well, although its M1 enclosure lies on the pin. The M1 layer
of the GDS stays as C0's, which the mask note of a stepping shows
(``scripts/gds_layer_diff.py``).

A fix runs as a script on the final database. The spare map gives the groups
nearest the logic that changes. Each spare cell that the fix uses is taken
off its group's tie net on the inputs that it needs, connected to the nets of
the change, and its output is connected to the loads. The nets whose pins
changed lose their wires (``odb::dbWire_destroy``), and they are routed again
between ``global_route -start_incremental`` and ``-end_incremental``, followed
by ``detailed_route``. A spare flop is already clocked on ``clk_llc``. A fix
that needs it in another clock domain, or behind another gate, moves its clock
pin in metal and is timed against that tree, since the tree is not rebuilt. A
spare flop that a fix uses as a functional register is put on the chain of the
nearest scan flop in metal, between that flop and its successor, and the
chain's length in the stitch report grows by one.

7.15 Decap cells
----------------

C0 places decap cells before detailed routing, so that the router sees them
(``flow/route.tcl``). Every gap between placed cells in a row keeps 1.08 um
free, half at each end, for the buffers that repair after routing adds and
for fill, and the rest takes the widest of ``DECAPx10``, ``x6``, ``x4``,
``x2`` and ``x1`` that fit. The decaps are fixed. Plain fillers fill what is
left after repair. In run C8 this gives 8,291 decap cells of 1,783.9 um2,
7.1% of the free core. They count neither in utilization nor in the cell
count.

The kit gives the decap cells no Liberty view, so neither the idle-power check
(section 10) nor sign-off's ``power`` prices them. Their leakage does not
appear in either figure, and the idle share is unchanged by them. The static
drop is not changed by them either. Their effect on supply noise is not
analysed here, since the project has no dynamic drop analysis.

7.16 C0 results
---------------

The runs that decided C0's layout are listed below (runs/c0.rst). Setup is at
SS and hold at SS and FF, by the flow's own timing on its extracted wires.
Runs C1 and C2 lay out release 1.0's RTL with the C0 flow, before C0's RTL was
merged.

=== ======= =================================== =========== ======= ======= ===========
Run Commit  Change                              Setup (ps)  Hold SS Hold FF Utilization
=== ======= =================================== =========== ======= ======= ===========
C1  8f87681 C0 flow, 1.0 RTL, first stitch      +3.6 (GR)   +25.0   +10.0   n/a
C2  934ff0e tails stitched again, decaps        +38.2       +26.9   +10.6   65.1%
C3  b4587fa C0's RTL, B0's floorplan            -130.7 (GR) +26.5   +10.0   66.7% (GR)
C4  40acc50 rows below the accumulation column  +25.5       +27.4   +10.3   63.7%
C5  fc54bcd chain ends found from the ports     +40.6       +26.5   +10.1   63.8%
C6  56d1b65 late clock branches swapped to SLVT +40.6       +26.5   +10.1   63.8%
C7  25b3d50 scan heads kept off synchronizers   +8.2        +26.1   -0.1    63.9%
C8  3284d94 clock tree without BUFx4f           +16.7       +26.8   +10.5   63.7%
C9  ddc8afc five-row write queues (RTL)         +6.0        +21.7   +10.4   64.8%
H2  9c44eb5 filling term, scan_en hold repair   +20.5       +29.6   +11.5   64.5%
H3  de7f509 filling term ranked first           +52.9       +27.3   +10.5   63.9%
=== ======= =================================== =========== ======= ======= ===========

Run C4 met timing, but its layout netlist was not equal to the synthesized
one. C5 ended 0.5 ps over the insertion limit on one flop of bank 1's
footprint read register, behind a leaf clock gate in LVT. The repair stage
now measures the rising edge at every register and memory clock pin after its
repair rounds, and swaps the buffers and gates of each branch that ends past
374 ps to their SLVT twins. A twin has the same layout, so no wire changes. In
C6 the swap took that one gate, and the latest rising edge came to 375.0 ps.
C6 failed sign-off's ``crossings`` check on the scan head of chain 4 (section
7.12).

The fix of the heads moved the placement of C7 enough that the tree builder
took ``BUFx4f`` for the first level below the root and for the trunk above
bank 1's clock gate. Its rising edge reached 391.7 ps at the tree step and
432.5 ps routed, the swap of 674 clock cells to SLVT took only 4 ps off, and
the faster leaves left hold at FF at -0.1 ps. From C8 the tree is built from
``BUFx6f`` up, which on C7's placement gives 362.0 ps at the tree step. C8's
latest rising edge arrives at 371.0 ps at SS and the swap takes no cell. Its
falling edge reaches 383.8 ps at SS on five rising-edge scan flop clock pins
and is not judged (section 8.1). C9 lays out the RTL with five-row write
queues (section 14.1) with C8's flow and settings, and is C0's layout. Its
latest rising edge arrives at 349.4 ps at SS and its falling edge at 356.9
ps, with no pin over 380 ps on either edge.

The project's own checks give the figures below, for C8 and for C9 in run G3.

=========================== ============================================ ============================================
Check                       Run C8                                       Run C9 (G3)
=========================== ============================================ ============================================
Utilization                 63.66% with spare cells, 63.16% without      64.81% with spare cells, 64.30% without
SLVT share                  22.27% of 104,864 cells                      21.16% of 107,000 cells
Idle power                  1.80% of the workload's                      2.11% of the workload's
Insertion delay, rising     371.0 ps at SS                               349.4 ps at SS, 228.9 ps at FF
Spare cells                 75 groups, 975 cells, 126.8 um2, reach       75 groups, 975 cells, 126.8 um2, reach
                            22.73 um                                     22.73 um
Decap cells                 8,291 cells, 1,783.9 um2                     7,402 cells, 1,521.2 um2
Scan shift                  16 chains, 17,599 scan flops                 16 chains, 17,812 scan flops
Four-state reset            RTL and layout netlist known                 RTL and layout netlist known
Equivalence                 layout netlist equal to the synthesized      layout netlist equal to the synthesized
                            netlist                                      netlist, which equals the RTL
=========================== ============================================ ============================================

Sign-off run G2 on C8 (runs/c0.rst) passed every check that the layout
decides: placement, macros, grid, routing, drc, lvs, parasitics, slack,
clocks, electrical, sdc, constrained, exceptions, corners, power, ir, size,
structure, crossings, equiv, rtl, frozen and rebuilt. It read a setup slack
of +33.8 ps at SS in the functional mode and +182.8 ps in shift, hold slacks
of +26.4 ps at SS and +10.2 ps at FF, and a static drop of 1.57% on VDD and
2.45% on VSS. It failed on the bench's ``latency`` run, which fails on C0's
RTL as on both netlists, and on the goal of two accesses a cycle, which the
workload run reads as 1.999. Run G3 on C9, with five-row write queues and
the bench of release 2.0, passed every check but ``rebuilt``, whose kept views
were still C8's, with setup slacks of +15.3 ps at SS in func and +123.5 ps in
shift, hold slacks of +22.3 ps at SS and +10.2 ps at FF, and a static drop of
1.73% on VDD and 2.43% on VSS (runs/c0.rst, section 6).

H2 lays out the RTL of release 2.2, with the allocator's filling term
(section 5.2), with C9's flow and settings and the hold repair that frees
``scan_en`` (section 11). It is C0's layout from release 2.2 on. Its latest
rising edge arrives at 377.5 ps at SS and its falling edge at 396.8 ps, on
229 pins of rising-edge cells, which is not judged. Run G4 on H2 passed every
check, with setup slacks of +30.6 ps at SS in func and +139.0 ps in shift,
hold slacks of +28.8 ps at SS and +11.2 ps at FF, a static drop of 1.75% on
VDD and 2.41% on VSS, 64.50% utilization with spare cells, 17.81% SLVT, idle
power at 1.77% of the workload's, and 8,130 decap cells of 1,689.7 um2
(runs/c0_rate.rst).

H3 lays out the RTL of release 2.3, whose allocator ranks the filling term
first (section 5.2), with H2's flow and settings. It is C0's layout from
release 2.3 on. Its latest rising edge arrives at 364.2 ps at SS and its
falling edge at 375.8 ps, with no pin over 380 ps. Run G5 on H3 read setup
slacks of +58.7 ps at SS in func and +160.7 ps in shift, hold slacks of +27.0
ps at SS and +10.2 ps at FF, a static drop of 1.80% on VDD and 2.42% on VSS,
63.87% utilization with spare cells, 18.55% SLVT, idle power at 1.85% of the
workload's, and 8,324 decap cells of 1,701.0 um2 (runs/c0_full_table.rst).

7.17 C0 congestion
------------------

C0's layout C9 (run G3, commit ddc8afc) overflowed its first global route by
648 tracks on 579 gcell edges, against C8's 138 on 136, and its route after
repair by 645 tracks, against C8's 127. The overflow is counted against the
capacity that the layer adjustments leave, every overflowing edge kept free
tracks, and the detailed router ended with no violation, so the layout went
on and passed sign-off. It cost setup slack, +15.3 ps at SS in G3 against
C8's +33.8 ps in G2.

The congested gcells lie over bank 0, not in the centre. 568 of the 570 that
the report lists after repair lie between x = 146 and 190 um, on the pin
edges of footprint columns 4 and 5 and in channel C, 480 of them north of
y = 90 um and 65 in the margin above the core. They lie 14 to 58 um west of
the prefetch port's pins, which stand between x = 203.92 and 242.32 um. Most
are east-west demand across the columns, where only M6 runs. C9's placement
put 1,112 of the burst queue's 1,826 named cells and 64 of the vote's 102 in
the west region, where C8 had 1,498 and 64 of them in the centre, so the
prefetch nets and the links between channel B, channel C and the centre cross
bank 0 along its north edge (runs/c0.rst, section 9).

The next base-layer stepping keeps the burst queue, the output register, the
vote and the bank arbiters in the centre with a placement region over the
centre's rows, as section 7.2 assigns them, and runs its first global
placement routability-driven. Its pins stay B0's and its layer adjustments
stay those of the layout settings, since neither the pins nor the track
reserve set the overflow.

Layout H2 of release 2.2 keeps C9's settings. Its first global route
overflowed by 36 tracks on 33 gcell edges and by 28 on 27 after repair, so
neither change was made for it, and they stay for a stepping whose placement
crowds bank 0's north edge again. Layout H3 of release 2.3 overflowed by 108
tracks on 107 edges and by 91 on 91 after repair, all within their tracks
before the router's reserve, and routed with 0 violations, so it keeps them too.

8. Clocks
=========

8.1 ``clk_llc`` tree
--------------------

``clk_llc`` enters at the south edge at bank 0's channel C, about 189 um from
the core's west edge in A0 (channel C spans 183.63 to 194.45 um) and near the
middle of the width, because the longest
branch sets the insertion delay. The root buffer stands in that channel, and a
trunk on M7 and M6 with double width and spacing reaches a tap point in each
region at about mid-height. The clock gates high in the tree stand at those tap
points. The macro clock pins are left off the tree while it is built and then
hang on the register tree of their channel, so that a macro and its read
registers are clocked together.

The insertion delay is at most 380 ps to every flop and macro clock pin at
every corner, to line up with the tag pipelines, and the project's own script
measures it.

The limit applies to the rising edge of ``clk_llc``. The RTL has no
falling-edge process, every flop of the netlist is a rising-edge scan flop
(``SDFHx1`` to ``SDFHx4``), and every memory samples on the rising edge of its
clock pin. The ports are sampled and driven on the rising edge as well
(Parsnip-PFE Interface, section 2), so the rising edge is the one that the
block's registers share with the tag pipelines' registers. The falling edge
carries no transfer. At a clock gate (``ICGx*``) it opens the enable latch,
which is transparent while the clock is low and closes on the rising edge, the
edge against which the enable's setup and hold are timed. The gated clock is
held low while the latch is open, so the moment at which it opened reaches no
register. The scan lockup latch (``DLLx1``), also transparent while its clock
is low, hangs on the ``clk_cfg`` tree. The arrival of the falling edge
therefore sets only the lengths of the high and low phases at each sink, which
the sign-off timing check holds to the cells' minimum pulse widths. The
insertion delay script prints the latest and earliest arrival of both edges at
every corner and mode, and judges the rising edge alone.

The planning budget at SS to the farthest sink is as follows.

============================================================ ==========
Segment                                                      Delay (ps)
============================================================ ==========
Pin to root buffer                                           15
Trunk to the farthest tap point, about 240 um at 0.5 ps/um   120
Clock gate high in the tree                                  55
Leaf clock gate added by synthesis                           50
Two levels of leaf buffers and local wire                    85
Total, against 380                                           325
============================================================ ==========

In the layout the tree builder draws the whole tree, trunk included, with the
gates high in the tree placed at the middle of their loads inside their
regions. Its slew aim sets the insertion delay more than any other setting.
At 55 ps it built most levels from BUFx4f, and the routed A0 read 406.0 ps at
SS. At 40 ps, with the memory clock buffers raised to BUFx12f, it reads
345.4 ps at SS and 218.2 ps at FF, latest at a pattern-table register (own
check, run F3). The memory clock pins arrive earliest, 213.5 ps at SS.

8.2 Clock gates
---------------

Every flop is behind a clock gate, and the gates keep idle standard-cell power
within 15% of the sustained-workload figure. Gates high in the tree serve the
units below, and synthesis adds leaf gates under them from the registers'
load enables. Every enable is ORed with its domain's synchronized reset, so
every flop is clocked while its reset is held. No gate is enabled only by flops
that it clocks itself.

====================== ====================================================================
Gate                   Enable
====================== ====================================================================
Capture flops (leaf)   Raw port valids ORed with the captured valids. This gate hangs on the
                       west tap point directly, not under the west region's gate
West region            Captured valids and the busy flags of the accumulation table, its
                       write queues, the ending queue, the retire engine and the lookup queue
Bank 0, bank 1         Sweep active, a lookup at the queue head for the bank, the bank's
                       training slots busy, and the bank's pipeline valids
Centre                 Sweep, lookup and training queues not empty, training slots busy,
                       lookup pipeline valids, prediction valid, burst queue not empty
Register block         Counter events of the cycle and the handshake in progress
Synchronizers          Enabled in every functional state, since nothing in their own
                       domain can predict the next edge from the other
====================== ====================================================================

8.3 Timing of the gate enables
------------------------------

An integrated clock gate samples its enable before the rising edge at its own
clock pin, and a gate high in the tree sees that edge early. Two cases bound the
enables, as shown below with the ICG's setup of 60 ps at SS.

========== ================================================ ==================================================
Case       Enable arrives                                   Required, slack
========== ================================================ ==================================================
Leaf gate  360 ps input delay + 50 ps of route and OR       893 - 85 (gate ahead of its flops) - 60 - 27 - 15
           = 410 ps                                         = 706 ps, slack 296 ps
High gate  380 ps (full insertion at the launching flop)    893 + 30 (gate latency) - 60 - 27 - 20
           + 110 + 50 decode + 100 route (200 um) = 640 ps  = 816 ps, slack 176 ps
========== ================================================ ==================================================

The first row is the capture flops' leaf gate, enabled from the raw port valids
and timed against the mean clock arrival that the port budget counts from. The
second is a gate high in the tree next to the root, with a latency of 30 ps,
enabled from captured valids, and it is the binding case. An enable decoded from
port valids leaves its flops at the full insertion delay and must reach a gate
whose edge comes almost at once, so it loses the difference between the two
latencies. The high gates therefore stand at their regions' tap points rather
than at the root, and their enables are decoded from flops in at most two
levels of logic.

8.4 ``clk_cfg`` tree
--------------------

``clk_cfg`` enters at the south edge beside the configuration pins and drives a
small tree of its own for the endpoint and the ``clk_cfg`` side of the
crossings, a few hundred flops. Its insertion delay is planned at about 100 ps
and has no external target. The endpoint's gate is enabled by the reset,
``cfg_in_valid`` and the endpoint's busy state, and its synchronizers sit behind
an always-enabled gate. The configuration ports' 1.25 ns each way leave more
than 1 ns inside the block.

8.5 Crossings
-------------

The configuration handshake is the only data crossing between the clocks. Its
request and acknowledge are levels, each entering a two-stage synchronizer in
the receiving domain, and ``llc_in_reset`` reaches the endpoint the same way.
The crossing registers (write flag, address and data of the request, read data
and error flag of the response) are loaded no later than the edge that raises
the level that announces them and hold until the other side has answered. They
have no reset, so a reset of either domain cannot change a value while the
other domain samples it.

Every crossing path is bounded by a maximum delay of one ``clk_llc`` period
(0.89 ns) without clock latency, within the specification's limit of 2.5 ns.
The receiving side samples data no earlier than two of its own edges after the
level changes, which is at least 1.79 ns after the data was launched, so the
bound leaves a margin of 0.9 ns. There is no hold relation between the clocks.

9. Resets
=========

9.1 Synchronization
-------------------

Each domain has its own reset, synchronized in that domain by a two-stage reset
synchronizer whose flops are scanned like the rest. Assertion and release are
both synchronous. Control flops have a synchronous reset (ASAP7's scan flops
have no reset of their own). Synchronizer stages, crossing registers and wide
data registers qualified by a valid flop have none. No port accepts a transfer
while the logic behind it is in reset, and both clocks must run during a reset.

9.2 Minimum lengths
-------------------

The Interface, section 7, gives a minimum length for each reset. The length of
``rst_llc_n`` is derived as follows, in ``clk_llc`` cycles.

====== =======================================================================
Cycles Step
====== =======================================================================
3      Assertion through the synchronizer, the asynchronous edge included
256    Sweep of the 256 tag rows from the first edge at which it is seen
259    Sum
15     Handshake round trip, in parallel with the sweep: ``llc_in_reset``
       through the ``clk_cfg`` synchronizer (7.5 ns), the endpoint's answer
       and request low (2.5 ns), the request low through the ``clk_llc``
       synchronizer (2.7 ns), 12.7 ns in all
320    Specified minimum (286 ns), leaving a margin of 61 cycles
====== =======================================================================

The length of ``rst_cfg_n`` covers the handshake's round trip alone, as follows,
in ``clk_cfg`` cycles.

====== =======================================================================
Cycles Step
====== =======================================================================
3      Assertion through the synchronizer, request cleared
2      Request low through the ``clk_llc`` synchronizer and the acknowledge
       cleared, 3.6 ns
3      Acknowledge low through the ``clk_cfg`` synchronizer
8      Specified minimum (20 ns)
====== =======================================================================

A shorter ``rst_llc_n`` still clears every row before its first use, because
lookups and trainings wait for the sweep (section 4.4).

9.3 One domain alone
--------------------

The effects seen at the ports are given in the Interface, section 7. Inside the
block, the register block's ``llc_in_reset`` makes the endpoint answer with the
error bit while the ``clk_llc`` domain is in reset. The endpoint sees that
level through its two-stage synchronizer, so it learns of the start and the
end of the reset up to two ``clk_cfg`` cycles late, and the register block
holds the level after its reset until it sees the request idle. A request in
progress when the reset starts, or received within 5 ``clk_cfg`` cycles after
it ends, is therefore answered either with the error bit or normally, the
bound that the Interface gives. After its own reset, each
side of the handshake waits until it sees the other side's level idle before it
starts a transfer, so a request or acknowledge from before the reset is not
taken as an answer. The crossing registers keep their values through a reset of
either side, so a write in progress is performed with the data that its packet
carried or not at all, and a read answered as good carries the value read.

10. Power grid and IR drop
==========================

10.1 Grid
---------

Signals use M1 to M7, and M8 and M9 carry only power. The core grid is built
from the layers below.

===== ============= ========== ========================= ===========================================
Layer Direction     Width (um) Pitch of a VDD-VSS pair   Role
===== ============= ========== ========================= ===========================================
M1    East-west     0.018      Row pitch                 Rails along the rows
M2    East-west     0.018      Row pitch                 Rails along the rows
M5    North-south   0.120      5.4 um                    Feeds the rails and, over the bank macros,
                                                         their M4 supply straps
M6    East-west     0.288      10.8 um                   Spread to leave the crossing tracks
M7    North-south   0.544      10.8 um                   Joins M6 to M8
M8    East-west     2.000      8.64 um                   Mesh, at the largest width of the layer
M9    North-south   1.600      8.64 um                   Mesh and block supply pins under the bumps
===== ============= ========== ========================= ===========================================

M8 is as wide as the layer allows, since it carries the current of the east
edge from the last VDD bump column, about 40 um away.

The six accumulation macros draw 1 mW each on a small area, about 11 W/mm2
over a trigger macro (section 10.2). In the sign-off run on commit dcbfa3b they
drew their supply through the core's M5 straps alone, one or two of each net
over a macro, and the drop reached 4.7% on VDD and 4.4% on VSS, both at trigger
macros, against the limit of 3%. Each accumulation macro type therefore has a
macro grid of its own, listed below. M5 at a pair pitch of 1.08 um meets every
M4 supply strap of the macro many times, and M6 joins each M5 strap within a
few um. A trigger macro, 14.63 um wide, always has core M7 straps of both nets
above it and draws its current to them along M6 alone. A footprint macro, 8.36
um wide, is narrower than the core's M7 pitch, so it also has M7 straps of its
own that reach M8.

====================== ===== ============= ========== ========================= ====================================
Macro                  Layer Direction     Width (um) Pitch of a VDD-VSS pair   Role
====================== ===== ============= ========== ========================= ====================================
``fakeram7_64x28``     M5    North-south   0.120      1.08 um                   Feeds the macro's M4 supply straps
``fakeram7_64x28``     M6    East-west     0.288      1.35 um                   Joins M5 to the core's M7
``fakeregfile_64x64``  M5    North-south   0.120      1.08 um                   Feeds the macro's M4 supply straps
``fakeregfile_64x64``  M6    East-west     0.288      2.7 um                    Joins M5 to the macro's M7
``fakeregfile_64x64``  M7    North-south   0.544      4.32 um                   Joins M6 to the core's M8
====================== ===== ============= ========== ========================= ====================================

A pair of M6 straps blocks about 11 tracks of 0.064 um, so the macro grids take
about half the M6 tracks over a trigger macro (21 tracks a pair) and a quarter
over a footprint macro (42 tracks a pair), about a third over the accumulation
column as a whole. The bank macros keep the core grid.

The block is fed at the chip's bumps, 50 um apart for each rail. Each bump is
taken as points on the M9 straps of its net under its 16 um pad. A window of 16
um meets every strap whose start lies within 16 + 1.6 = 17.6 um, which holds at
least two straps at a pitch of 8.64 um, so every bump whose pad lies inside the
die feeds at least two straps. A bump whose pad overlaps the die edge also
feeds, through the straps under the part of its pad that lies inside the die.
The block is one level, so the whole of the 3% limit on each rail is its own,
21 mV at the typical corner's 0.70 V.

10.2 Power density
------------------

The macros draw 2 mW for each pattern-table macro and 1 mW for each accumulation
macro, 32 x 2 + 6 x 1 = 70 mW. The density that this gives over several areas
is listed below, before the cells' own power. The drop is planned in proportion
to the local density, scaled from readings of a grid of the same construction
on this kit at 1.6 W/mm2 (2.7% with one source point a bump, 1.3% with points
across the pad). The scaled figures are planning estimates.

============================================== ========== ========== ================= ===================
Area                                           Power (mW) Area (um2) Density (W/mm2)   Drop, points across
                                                                                       pad (one point)
============================================== ========== ========== ================= ===================
Whole core                                     70         63,688     1.10              0.9% (1.9%)
Tag column alone                               8          2,809      2.85
Footprint column alone                         4          2,809      1.42
Tag and footprint pair with channel            12         7,602      1.58              1.3% (2.7%)
Two tag columns with channel (not used)        16         7,602      2.10              1.7% (3.6%)
Accumulation trigger macro alone               1          88         11.4
Accumulation footprint macro alone             1          234        4.27
============================================== ========== ========== ================= ===================

A tag column draws twice the density of a footprint column, so two tag columns
side by side would raise the local density by a third over a tag and footprint
pair, and the drop with it. A pair with its 10.01 um channel covers
(2 x 16.72 + 10.01) x 174.96 = 7,602 um2. With points across the pad, the
densest pair used leaves 1.7 points of the limit for the cells above it, enough
for another 2.1 W/mm2 of local cell power. With one point a bump the pair alone
would come within 0.3 points of the limit, so the feed points across each pad
are part of the plan.

The accumulation macros are denser than any bank column, 1 mW over 14.63 x 6.00
= 88 um2 for a trigger macro, but each covers too small an area for the scaling
above, which spreads the current over the straps between feed points. Their
drop depends on how many straps reach their M4 supply straps, which is why they
have macro grids of their own (section 10.1). With these macro grids the
sign-off analysis of Run F2 read a static drop of 2.19% on VDD (15.3 mV, at the
outer tag column of bank 1) and 2.11% on VSS (14.8 mV, at an accumulation
trigger macro), within the limit of 3% on each rail.

11. Test
========

Every flop is a scan flop behind a clock gate whose test enable is ``scan_en``.
The flow swaps flops for scan flops after the floorplan and stitches 16 chains
by location after global placement, chain i in the i-th of 16 equal strips from
the west. The chains are balanced to within one flop. The synthesized netlist
at 96 entries has 17,351 flops, 1,084 or 1,085 to a chain as the floorplan
check counts them, and a load at 100 MHz takes 1,085 x 10 ns = 10.85 us. ASAP7's scan flop has only an
inverted output, so the chains invert and the shift simulation allows for it.

Each chain stays within one clock domain or crosses once through a lockup latch
(``DLLx1``), clocked by the launching domain's clock, which holds the data for
half a cycle against the two trees' different insertion delays. The ``clk_cfg``
flops join one chain behind such a latch. No chain ends on the first stage of a
synchronizer, so every ``scan_out`` is driven by an ordinary flop.

``scan_en`` drives 20,468 loads in C0, and 19,973 in release 1.0, the 17,351
scan flops and the test enables of 2,622 clock gates. More than 24 x 24 x 24
= 13,824, they need a buffer tree of four levels or more with a fanout of at most 24. The
layout's repair builds it to the slew and capacitance limits, 920 buffers up
to 17 deep at C0's placement (layout H2), since no functional path starts at
``scan_en``. In shift mode it has 5 ns of its 10 ns period, from 0 to 5 ns
after the mean ``clk_llc`` arrival, and shift mode times its paths, setup and
hold, at every corner. The layout's hold repair gives it the earliest arrival
of that budget, because repair can leave a short branch to flops whose clock
arrives late. In functional mode it is held at 0. The scan ports are declared
in the RTL, with ``scan_out`` tied low, and equivalence holds ``scan_en`` at 0
and leaves ``scan_out`` unchecked, since the chains exist only after
stitching.

12. Sizing parameter
====================

``ENTRIES`` sets the accumulation table's size, 64 to 224 in steps of 32 in
releases 1.0 and 1.1, and 64 to 96 from release 2.0, whose second rows need
two rows an entry in each macro (section 14.2). The
plan was written for 192. The first synthesis gave 113,299 cells at 192
entries, 89,874 at 128 and 78,733 at 96 (Run S1), about 360 cells an entry, and
96 comes nearest the specification's 80,000. The block is built with 96.

Each accumulation array has M = 3 macros up to 192 entries and 4 above, and
entry i lies in macro i mod M, row i div M. Three macros are the fewest that
give one footprint write port to each of the two accesses and the allocation
of a cycle, and three trigger ports to the allocation write and the retire
read. With two macros at 96 entries, Run S1 measured 1.953 accesses a cycle and
744 dropped lookups in the sustained workload, against 1.998 and none with
three. The table below gives the consequences.

======= ================ ============ =========== ========================
Entries Macros per array Rows used    All macros  Ports a cycle per array
======= ================ ============ =========== ========================
64      3                21 or 22     38          3
96      3                32           38          3
128     3                42 or 43     38          3
160     3                53 or 54     38          3
192     3                64           38          3
224     4                56           40          4
======= ================ ============ =========== ========================

The tag flops, comparators and allocation vectors scale with the entry count.
At 96 entries the table holds 96 x 36 = 3,456 tag flops and 288 comparators of
36 bits. The rates of section 6 hold at every size, since the port count does
not change below 224 entries. The free-pool rule of three entries in each
macro also holds at every size, so at 96 entries at most 96 - 9 = 87
generations are live, and fewer while ended entries wait in the ending queue.
At one new region a cycle and no evictions, the oldest generation is therefore
retired about 87 cycles after it opened, where 192 entries gave about 183. A
region whose accesses spread over more cycles is trained in parts, and its
later accesses open a new generation. The testbench's sustained workload
accesses each region within 16 cycles of opening it and ended no generation
before its eviction notice on commit a859be3. The outline is fixed at the size
of the first synthesis.

13. ECO 1
=========

13.1 Change
-----------

ECO 1 changes what a ``THRESHOLD`` of 0 does. In release 1.0 (A0 and B0) it
acts as 1. After ECO 1 it turns the vote off, so that only a full-tag hit
predicts (Parsnip-PFE Interface, section 3.2). The reset value of 2, the
register's width and address, the ports and pins, the lookup timing (8 cycles
from trigger to the first ``pf_valid``), the rates, the drain and the counters
stay as they are. A write of 0 still reads back 0, and a new threshold applies
to the lookups that reach the vote after the write, as before.

The change is made as a scripted ECO on the routed final databases of release
1.0, and gives the steppings A0E1 from A0 and B0E1 from B0. The RTL,
testbench, models, constraints and flow scripts of release 1.0 stay byte for
byte, so that ``make`` still rebuilds both released layouts, and ``make
check-release`` compares them and the final DEFs with the digests kept in
``eco/``. The RTL change is the patch ``eco/rtl.patch``, which ``make`` applies
to a copy in ``build/eco1``. In that copy ``votes_needed`` of
``pfe_pt_vote.v`` is 17 for a threshold of 0, more votes than the 16 ways can
give.

13.2 Entry point in the netlist
-------------------------------

Synthesis folded ``votes_needed`` into the 64 comparators of the vote, one a
line. Bits 4 to 1 of the threshold register reach them directly. Bit 0 passes
through the decode ``votes_needed[0] = threshold[0] | (threshold[4:1] == 0)``,
which is built from an AND4 of the inverted bits 4 to 1 (the zero test), an
inverter, and an AND2 of that inverter's output with the inverted bit 0. The
threshold flops (``SDFHx1``) have an inverted output only. The same cells are
found in A0's and B0's final netlists.

For a threshold of 0 the decode already sets bit 0 of ``votes_needed``, and 17
differs from 1 in bit 4 alone. The ECO therefore forces bit 4 to 1 when the
threshold is 0 and leaves bits 3 to 0 as they are. One ``OA21x2`` cell gives
the inverted new bit 4, ``(~zero | threshold[0]) & ~threshold[4]``, from three
nets that exist already: the inverted zero test of bits 4 to 1, the true
``threshold[0]`` and the flop's inverted bit 4. The new cell drives the buffer
tree that carries bit 4 to the comparators. The loads of that tree that lead
to no vote register return to the flop's output. These are the read-back
multiplexer, the register's own hold multiplexer and the scan input of the
next flop in the chain, so the register still reads back and shifts the value
that it holds. The zero test keeps reading the flop too, since the new cell
depends on it.

The change thus adds one cell and reroutes about six nets, and no comparator
changes. The registers whose next state changes are
``u_pattern_table.u_vote.predict_footprint[63:0]`` and
``u_pattern_table.u_vote.predict_valid``. Other entry points cost more, as
listed below.

=================================================== ==========================================================
Entry point                                         Change to the layout
=================================================== ==========================================================
Bit 4 of ``votes_needed``, from the decode's nets   One ``OA21x2`` added, about six nets rerouted
Threshold forced to 31 when it is 0                 A new zero test and four or five OR cells on the
                                                    register's outputs
Vote cone copied from synthesis of the patched RTL  Thousands of cells replaced
=================================================== ==========================================================

13.3 Flow
---------

The ECO runs on each stepping's released final database, A0's for A0E1 and
B0's for B0E1, and writes its layout to ``build/pnr/a0e1`` or
``build/pnr/b0e1``. It takes the following steps.

1. The released final database is read with the constraints of release 1.0,
   and its timing is reported before any edit.
2. The threshold flops, the decode, the zero test and the buffer tree of bit 4
   are found by query: by register name, cell type, connection and the
   registers that each load reaches, never by a generated net or instance
   name. The script stops when it finds other than one decode gate, an AND4
   zero test behind an inverter, or a gate on bit 4 that feeds both vote and
   other registers.
3. The ``OA21x2`` is added and the loads of bit 4 are split as section 13.2
   gives.
4. The new cell is placed at the middle of the cells that it connects, in
   room made by removing the fillers there, while every other cell is locked.
5. The touched nets lose their wires and are routed again incrementally, in
   global and then detailed routing. Every other wire is kept.
6. The gaps beside the new cell are refilled with plain fillers.
7. Timing is reported again on the extracted wires. The script repairs
   nothing, since both steppings met timing after the edit. A repair would be
   limited to the new cell and the touched nets, and no other cell would be
   sized, buffered or moved.
8. The final database, DEF, netlist and parasitics are written with a count
   of the cells added, removed, resized and moved and of the nets rerouted,
   and the GDS is merged from the DEF as in release 1.0.

13.4 Sign-off
-------------

Each stepping is judged as ``pfe-a0e1`` or ``pfe-b0e1`` by
``signoff/pfe_eco1.toml`` with the stepping set, against the limits of release
1.0. The equivalence proof compares A0E1's netlist with synthesis of the
patched RTL, and B0E1's with A0E1's final netlist. The ``[frozen]`` table of
each stepping compares its layout with the final DEF of the released stepping
that it starts from, and keeps pins, pin order, outline, placement, clock tree
and logic, apart from the added cell and the registers whose next state
changes.

14. Release 2.0
===============

14.1 Change
-----------

Release 2.0 is the base-layer stepping C0 in B0's outline. It trains the
generations that end by replacement, which releases 1.0 and 1.1 drop
(Design Review, finding C10). A replaced generation goes to training through
the ending queue on the same terms as an eviction or a retirement, with the
same rule for a lone trigger line and a drop only where a queue is full
(Parsnip-PFE Interface, section 3.1). Every port and pin, the register map and
reset values, the lookup timing of 8 cycles from trigger to the first
``pf_valid``, the rates of section 6.1, the drain, the 96 entries and the 38
macros stay as they are. ECO 1's meaning of a ``THRESHOLD`` of 0 is kept. The
counter ``TRAIN_DROPS`` loses the reason "replaced" and keeps its other
reasons.

The footprint write queues hold five rows in place of four, and the allocator
passes over a macro whose queue is filling before it prefers a free entry
(section 5.2). With four rows, C0's workload run dropped 4 of its 8,000 hit
updates. With five rows and the filling term ranked first, the workload of
Parsnip-PFE Interface, section 3.4, drops no hit update. The bench's run
``sustain``, 150,000 cycles with about 16 generations live, counts all 299,999
accesses, and run ``full_table``, three rounds of 50,000 cycles with the table
full, counts every access of each round, at 64 and 96 entries on seeds 7, 1
and 11 (``make check-sustain``). Probe K3 found no drop on seeds 1 to 8
either, with the new region on ``acc0`` or on a random port
(runs/c0_full_table.rst).

C0 is laid out from its own RTL, in B0's outline and with B0's pins, with
spare and decap cells in the base layers and scan chains stitched by its own
placement (section 7.11 onward).

14.2 Second rows
----------------

A replacement takes its entry in the search cycle, and the new generation's
trigger write and full footprint write follow one cycle later. The trigger
macros are single-ported and the allocation write cannot wait (section 5.2),
so the replaced generation's rows cannot be read in that window. They are kept
instead. At 96 entries each accumulation macro uses rows 0 to 31 of its 64
(section 4.2), so entry e in row r owns rows r and r + 32 of both its
footprint macro and its trigger macro. Each entry has two more state bits,
listed below.

========== =========================================================================
Bit        Meaning
========== =========================================================================
``side``   Which of the entry's two rows holds its current generation
``shadow`` The other row holds a replaced generation that waits for its retire read
========== =========================================================================

The entry's location ``{macro, row}`` remains its name wherever entries are
compared (pending registers, ending records, freed entries). The memory
address is ``{side, row[4:0]}``, and the footprint write queue, its merge into
a retire read and the check for a row leaving the queue all compare that
address. An allocation into a free entry uses the entry's current side. A
replacement uses the other side. The pending register holds the new side, and
the entry takes it when the pending register writes it. Hit updates carry the
side of the entry that they hit, found by an OR over the one-hot hit vector in
parallel with the location bits, so the search cycle gains no logic depth. A
hit on a pending register takes the side held there, beside its location. The
pending entry itself is masked from the search, as in release 1.0, so the
replaced region's tag cannot match in the pending cycle, and an access or
eviction of the replaced region from then on finds it gone. A hit on the
replaced generation in the replacement's own cycle was searched before the
cycle and updates the old row. Releases 1.0 and 1.1 discarded such a hit in
the write queue, when it met the new generation's full write to the same row
in one cycle. That rule is removed, since the two generations now have
different rows.

The replaced generation's row is written into the ending queue as a
replacement record in the cycle after the replacement, beside the retirement
and eviction records of that cycle. It is read at the head like
any other ending, with the queued writes merged, so the trained footprint
holds every access that the replaced generation saw. ``shadow`` is set when
the record is written and cleared in the cycle after its read. An entry with
``shadow`` set is not eligible as a victim, for retirement or replacement, so
its old row cannot be overwritten before the read. A free entry with
``shadow`` set can be allocated, since it writes its current side.

Two rows an entry need at most 32 rows a macro, so this scheme holds from 64
to 96 entries. Elaboration stops above 96, and the sizing parameter's range
is 64 to 96 from release 2.0 on (section 12).

14.3 Ending queue
-----------------

Up to five records a cycle reach the ending queue, in this order: two
retirements, the replacements of slot A and slot B, and one eviction. The
eviction goes last because an eviction record can be taken back off the tail
in the next cycle, when the evicted entry turns out to be replaced (section
14.4), and only the last record of a cycle can be taken back. Retirement is still admitted only while the
queue with its records in flight holds at most 10, now counting replacement
records in flight. A replacement record is written only while the queue, with
the cycle's retirement and eviction records and the replacement record itself,
holds at most 13. Retirement and eviction records add at most three a cycle,
so after the cycle in which a retirement is admitted the queue holds at most
13, and after the next one, in which the retirement's own record arrives, at
most 16. A retirement therefore never finds the queue full, as before. A
replacement record that is not written is a training drop, counted in
``TRAIN_DROPS``, and its entry's ``shadow`` stays clear.

A replacement that takes the victim whose retirement starts in the same cycle
writes the replacement record only, so the place that the retirement's
admission kept goes unused, and the record can still be refused at 13. This
loses a generation that a retirement would have queued. It is rare and is
left as it is, since the queue is then nearly full.

14.4 Meetings
-------------

The cases below are those in which a replacement meets another event on its
entry.

================================================ ==============================================================
Case                                             Outcome
================================================ ==============================================================
Eviction of the victim in the replacement's      The eviction record is not written. The replacement record
cycle                                            carries the generation, which is counted once.
Eviction of the victim one cycle before its      The eviction record, the last of its cycle, is taken back off
replacement                                      the tail in the next cycle, and the replacement record
                                                 carries the evicted generation. The eviction counts it in
                                                 ``GENERATIONS``, the replacement does not. A full queue drops
                                                 it once, at the replacement record.
Retirement of the victim one cycle before a      Cannot occur. The slot offered for the next cycle is the next
replacement                                      victim, which leaves out the victim retired in this cycle.
Eviction of the new generation in its pending    The eviction record names the new side.
cycle
Replacement of an entry whose retirement starts  The retirement record is not written and the replacement
in the same cycle                                record carries the generation.
Victim that changes in the cycle of the          The slot was fixed a cycle earlier, and its entry is neither
replacement                                      a victim nor a slot again until it is written, so its side
                                                 cannot change in between.
Two replacements in one cycle                    They are in different macros and write two records, acc0's
                                                 first.
Reset of ``rst_llc_n``                           ``side``, ``shadow`` and the ending queue are cleared with the
                                                 rest of the table. Generations in flight are lost, as before.
``enable`` cleared                               No new entry is allocated. A replacement already made
                                                 completes its pending write, its record and its count, and
                                                 queued records are read and their ``shadow`` bits cleared as
                                                 usual.
Counters                                         ``EVICTIONS`` counts an eviction whose record is not written
                                                 because its entry is replaced. A retirement carried by a
                                                 replacement record counts once in ``GENERATIONS``.
================================================ ==============================================================

14.5 Training bandwidth
-----------------------

With the table full, every new region ends one generation, by retirement or
by replacement, so C0 ends generations at the same rate as release 1.0. Each
ended generation needs one retire read of its trigger port. In release 1.0 a
replaced generation took none, so C0 moves the trigger ports toward the load
that section 6.1 already assumes, one allocation write and one retire read
for each new region. The training queue takes two records a cycle, as before.
No pattern-table bandwidth is added. A replaced generation takes the same
place in the training queue as any other, and the trainings beyond the
pattern table's rate of section 6.2 are dropped at the training queue, as
they are for the other endings.

Bursts differ. At two new regions a cycle with no free entry, the two
allocation writes leave one trigger port, so the queue is read at most once a
cycle while up to two replacement records arrive. It reaches 13 within a few
cycles, and from then on most replacement records are refused at the ending
queue rather than at the training queue. ``acc1``'s record is tested after
``acc0``'s, so it is refused first.

14.6 Results
------------

The figures below come from ``make check-rules`` on the RTL of commit ce925c4
and its bench for C0 (run K4), and
from the same bench runs, with the same seeds, on the RTL of release 1.0 for
B0 (both in the four-state simulator with the checker of internal rules
bound in). The windows are those of the Design Review, section 3. The
generations ended in each window are listed below by cause.

=================== ======== ===== ======== ========== ===========
Window              Stepping Ended Eviction Retirement Replacement
=================== ======== ===== ======== ========== ===========
Workload            B0       3,995 2,011    1,688      296
Workload            C0       3,995 2,011    1,415      569
``allocation``      B0       217   76       67         74
``allocation``      C0       211   77       62         72
``region_burst``    B0       219   71       72         76
``region_burst``    C0       211   76       66         69
=================== ======== ===== ======== ========== ===========

The trainings and the drops by reason are listed below. A lone trigger line
is read and discarded and is neither trained nor dropped.

=================== ======== ======= ======== ============ ============ ============== ============
Window              Stepping Trained Replaced Ending queue Replacement  Training queue Lone trigger
                                              full         not admitted full           line
=================== ======== ======= ======== ============ ============ ============== ============
Workload            B0       1,220   296      10           n/a          401            2,068
Workload            C0       1,209   n/a      6            244          424            2,112
``allocation``      B0       67      74       0            n/a          23             53
``allocation``      C0       71      n/a      0            43           24             73
``region_burst``    B0       64      76       0            n/a          10             69
``region_burst``    C0       65      n/a      0            48           19             79
=================== ======== ======= ======== ============ ============ ============== ============

No generation is dropped for being replaced. The number trained hardly moves,
since the pattern table's rate of section 6.2 holds it in the workload, where
the training queue drops 424, and the ending queue's reads hold it in the
bursts. C0 trains replaced generations in place of others rather than in
addition to them. Three effects move generations from retirement to
replacement. Replacement records now take retire reads, which section 5.2
found to be the loop's limit, and they count against the admission mark of
10, so retirement waits more often. An entry with ``shadow`` set is also
passed over as a victim. And a macro whose footprint write queue is filling
keeps its free entries while another macro's generation is replaced (section
5.2). Replacements therefore rise from 296 to 569 in the workload at the
bench's seed, and 244 replacement records, most of them lone trigger lines,
are refused at the mark of 13. With four-row write queues (commit 7171de6)
the same probe as in section 5.2 found 437 of C0's 554 replacements to come
from a lone new region whose port held the replacement slot while the other
port's slot held a free entry, the cause that section 5.2 names. The final
burst of run ``allocation`` and run ``region_burst`` follow a search or a
filling of the table whose course depends on the allocator, so the two
steppings' columns are not the same sequence of regions.

Each of these windows moves with the bench's seed, since the allocator's
choices change which generations meet. The figures over seeds 1 to 12 (``make
check-rules`` with ``RULES_DEFINES=+seed=N``, run K4) are listed below with
those of release 2.2's RTL (commit 1d8613c), which ranks a free entry ahead of
the filling term.

======================================= ================== ==================
Figure, seeds 1 to 12                   Release 2.2        C0, ce925c4
======================================= ================== ==================
Workload, trained, mean (range)         1,482.8 (1,429 to  1,478.3 (1,427 to
                                        1,532)             1,525)
Workload, replacements, mean (range)    639.8 (429 to 816) 551.5 (351 to 657)
``allocation`` burst, trained, mean     70.6 (55 to 91)    73.3 (54 to 89)
(range)
``region_burst``, trained, mean (range) 68.7 (68 to 69)    67.4 (64 to 70)
======================================= ================== ==================

At the bench's seed release 2.2 trained 1,217 in the workload, 58 in the
final burst of run ``allocation`` and 69 in run ``region_burst``. The
workload's trainings differ by 8 at the bench's seed and by 4.6 on the mean,
against a spread of about 100 over the seeds. ``region_burst`` trains 1.3
fewer on the mean. Its burst starts from a table filled by one new region a
cycle with a hit on the region before, where the filling term now passes over
a macro whose queue is filling, so the burst meets other entries. At the
bench's seed it ends 211 generations against 206, of which 79 are lone
trigger lines against 71, and 48 replacement records are refused at the mark
against 46, so 84 records reach the training queue against 89.

14.7 Cost
---------

C0 synthesizes to 83,834 cells with 17,812 registers and 46,624.5 um2 of
cells, against release 1.0's 81,244 cells, 17,351 registers and 46,247.6 um2
(synthesis of commit e045256 in run G3, and Run F14's synthesis of release
1.0). The second rows add 248 registers, among them the two state bits of the
96 entries and the side and kind bits of the ending queue's 16 records, and
about 1,860 cells (synthesis of commit 7171de6). The fifth row of each write
queue adds 213 registers. Together they add 2,590 cells and 376.9 um2, 0.8%
of the cell area, and no macro and no port.

15. Release 2.1
===============

15.1 Change
-----------

Release 2.1 was to be the stepping C1, a metal-only change of C0. It acts on
the cause of most replacements that section 5.2 measured (Design Review,
finding C11): a lone new region on the port whose slot offers a replacement,
while the other port's slot holds a free entry. In C1 such a region takes the
other slot's entry when that entry's macro is not the macro of either of the
next two retire reads. A metal-only C1 keeps C0's base layers, every cell and
its place, and changes the signal wires of M2 to M7 and the vias V1 to V6
(section 7.14). Every port and pin, the register map and reset values, the
lookup timing of 8 cycles from trigger to the first ``pf_valid``, two accesses
and one lookup a cycle, the drain of 32 cycles, the 96 entries and the 38
macros stay as they are.

C1's RTL is verified, but the change does not fit in metal: the search result
that decides the steering arrives too late for any gate in front of the loads
that it steers (sections 15.6 and 15.7). Release 2.1 is therefore not made, and
C0 stays the released stepping.

The RTL of C1 is C0's with the patch ``eco/c1/rtl.patch``, which adds the
module ``pfe_acc_slot_steer`` and wires it into ``pfe_acc_table``. ``make
c1-copy`` applies it to a copy in ``build/c1``, so that the sources of C0 in
``rtl/`` still rebuild C0's released layout.

15.2 Choice of the fix
----------------------

Three changes were weighed against what fits in metal. Changing the order of
the retire reads, so that the second record is read while a trigger write
holds the head's macro, needs a second write path into the 16 records of the
ending queue and its pointers, well over a hundred gates and new flops, more
than the spare groups near the queue hold. Giving the lone new region the free
slot in every case takes 18 two-input multiplexers and a few gates. Giving it
the free slot only where that slot's macro has no coming retire read adds four
2-bit compares. The second and third were built in RTL and run on the bench's
workload with its own seed and with seeds 1 to 3, beside C0, with the checker
of internal rules bound in. The figures, means for seeds 1 to 3, are listed
below.

====================================== ======================== ========================== =================== =====================
Candidate                              Replacements, bench seed Replacements, seeds 1 to 3 Trained, bench seed Trained, seeds 1 to 3
====================================== ======================== ========================== =================== =====================
C0                                     557                      592                        1,212               1,478
Free slot always                       987                      936                        1,232               1,436
Free slot outside the read macros (C1) 468                      543                        1,211               1,483
====================================== ======================== ========================== =================== =====================

Taking the free slot in every case raises the replacements by some 60%. The
steered trigger writes land in the macro with free entries, which is often
the macro of a coming retire read, and each write holds that read back.
Retirements fall from 1,431 to 1,024 at the bench's seed, fewer entries come
free, and lone regions meet two replacement slots more often. Leaving out the
macros of the next two reads keeps the steered writes off those reads, and
the replacements fall by 8 to 16%. The third candidate is C1.

The trainings do not follow the replacements. The pattern table's training
rate of section 6.2 holds them, and the records that fewer replacements leave
mostly meet a full training queue. C1 changes where the replacements fall and
how many of their records are refused, not the number trained.

15.3 Steering rule
------------------

In the search cycle port 0 takes slot B's entry when all of the following
hold, and port 1 takes slot A's on the mirrored terms. The rule needs no new
state.

- Slot A is valid and offers a replacement.
- Slot B is valid and offers a free entry, in a macro other than those of the
  first and the second record of the ending queue.
- Port 1 allocates nothing in the cycle, because its access hits, falls in
  port 0's region or is absent.

A steered allocation keeps its own port's registers, the pending register,
trigger write and footprint update of port 0, with slot B's location and
side. It replaces nothing, so no replacement record, ``shadow`` bit or
replaced side of section 14 is set for slot A's victim. That victim stays
valid. Its memory may retire it in the same cycle, as any victim, and if the
memory retires its next victim first, the pointer passes it once, as C0 does
for every replacement slot that no new region takes. The slots were chosen from different macros and only one is
taken, so the trigger writes of a cycle still land in different macros. The
cases that the rule meets are listed below.

==================================================== ==============================================================================
Case                                                 Outcome in C1
==================================================== ==============================================================================
Lone miss on port 0, slot A replacement, slot B free Port 0 takes slot B's entry, unless its macro has one of the next two reads
Lone miss on port 1, slot B replacement, slot A free Port 1 takes slot A's entry, on the same terms
Misses on both ports                                 Each takes its own slot, as in C0
Port 0 misses, port 1 accesses the same region       Port 0 may be steered, and port 1's update joins the entry that port 0 takes
Port 0 hits, port 1 misses alone                     Only port 1 may be steered
Eviction of slot A's victim in the steering cycle    The victim is not replaced, and its eviction record is queued as for any entry
Both slots free, or both replacements                No steering, as in C0
Table clock gated                                    No access, so no allocation and no steering
Reset                                                The pending valids take 0, so the steered registers are not read
==================================================== ==============================================================================

The test reads the records at the head in the search cycle, while the
steered trigger write is made in the next cycle and blocks that cycle's reads,
one record further on. An exact test would need the third record's macro.
The records' macros are read whether or not the records are queued. The
metal-only change takes them from the inputs of the read stage's macro flops,
and no flop of C0 takes the records' presence as its input. With fewer than two records the test reads a stale macro,
which only decides whether to steer, and both outcomes are legal allocations.
After reset, in a four-state simulation, an unwritten record reads unknown,
and the steered location is then unknown while its valid is set (Design
Review, finding E1). A base-layer stepping qualifies each compare with its
record's presence, as C0's allocator does.

15.4 Nets in C0
---------------

The change enters C0's final netlist at the nets listed below. Synthesis keeps
register names, and the slot flops (``SDFHx1`` to ``SDFHx3``) have an inverted
output only. The replacement records and the retire engine read the slots'
own locations and sides, which matter only where a slot replaces, and so never
in a steered cycle. Only the loads whose registers are the pending, trigger
write and update registers, or the replacement records for the replace bits,
move to the new nets. ``flow/c1_patch_ports.tsv`` gives each port its net and
the registers of the loads that it takes, and ``scripts/spare_patch.py``
follows each net through C0's inverters and buffers to the first gate of more
inputs. In C0 no such gate leads to both kinds of register, so the loads split
cleanly.

========================================================================== ============================================================================================================
Net in C0                                                                  Role in C1
========================================================================== ============================================================================================================
Outputs of ``slot_a_valid`` and ``slot_b_valid``                           Inputs, inverted
Outputs of ``slot_a_replace`` and ``slot_b_replace``                       Inputs, inverted. The loads that lead to the replacement records move to the kept replace bits
Outputs of C0's inverters on ``slot_a_macro``, ``slot_a_row`` and slot B's Inputs. The loads that lead to the pending, trigger-write and update registers move to the steered locations
Inputs D of ``pending_a_valid`` and ``pending_b_valid``                    Allocations of the cycle, reset included
Inputs D of ``stage0_macro`` and ``stage1_macro``                          Macros of the next two retire reads
Inputs D of ``pending_a_side`` and ``pending_b_side``                      Sides of the slots. Their loads move to the steered sides
========================================================================== ============================================================================================================

The wrapper ``flow/c1_steer_nets.v`` gives the module these polarities, and
synthesis maps it with the spare cells' masters alone.

15.5 Spare cells
----------------

Each gate of the mapped module takes a spare cell of its own master in the
group nearest the middle of the pins that it joins, the gates behind the
allocations first. Where a group's ``AO22x1`` is taken already, a multiplexer
mapped to it takes the group's ``NAND2x1``, ``OAI21x1`` and an ``INVx1``, or its
``NOR2x1``, ``AOI21x1`` and the other ``INVx1``. No spare flop is used, so no scan
chain changes. ``build/pnr/c1/patch/map.txt`` lists the groups taken.

15.6 Timing
-----------

The steering joins the search path of section 3.2 at the allocations, which
reach the pending valid flops at 995.5 and 996.4 ps after the clock edge at SS
in C0 (``make STEPPING=c1 metal-budget``, run M2). Its multiplexers then feed
the first gates of the pending, trigger-write and update cones, and the kept
replace bits feed the first gates of the replacement records' cones. In C0 the
worst paths through these 59 pins need their inputs between 991.2 and 1,127.7
ps, with half of them before 1,090 ps, since 50 to 130 ps of logic follows them.
The steering's own synthesis gives about 95 ps from an allocation to a steered
location before any wire (a ``NOR2x1``, an ``INVx1`` that drives nine
multiplexers, and an ``AO22x1``). 29 of the 59 pins would therefore miss even with
wires of no length, the worst, the replacement records' ``OR3`` input, by
99 ps.

15.7 Fit in metal
-----------------

The change does not fit in metal. Run M1 (``make STEPPING=c1 finish`` on commit
32a361f) laid the steering onto C0's spare cells and routed it. Its figures
are listed below.

====================================== ===============================================
Figure (run M1)                        C1 trial
====================================== ===============================================
Gates of the synthesized steering      56
Spare cells used                       68 in 11 groups
Farthest cell from its aim             52.31 um
Loads moved to the steered nets        59
Nets routed again                      113
Cells added, removed, resized or moved 0
Router violations                      0
Setup WNS at SS                        -1,213.8 ps (sign-off, run S1: -1,172.7 ps)
Setup WNS at FF                        -58.6 ps (run S1: -44.5 ps)
Hold WNS at SS and FF                  +21.7 and +10.4 ps
====================================== ===============================================

The routing is clean and metal-only, but the patch misses setup at SS by more
than a nanosecond. Two limits act together. The allocations arrive too late
for any gate between them and the loads that they steer (section 15.6), which
no placement mends. The patch also needs 56 gates, and the spare groups stand
about 20 um apart with nine logic cells each, so the patch spreads over 11
groups up to 52 um from the slot flops. Single-strength spare cells driving
such wires take 110 to 320 ps a stage at SS, and the worst path passes eight of
them. A smaller patch without the macro test (section 15.2) still needs 18
multiplexers, more than the four nearest groups can give, and raises the
replacements. Steering at the register inputs instead of the first gates
needs one multiplexer for each register bit of the pending, trigger-write and
update registers of both ports, some 50, and the same-region compare of the
search, which C0 has as no net of its own.

The trial is kept as ``make STEPPING=c1 finish``, with its sign-off run of
section 15.8 listing what passes and what misses. No base layer is changed.

15.8 Next base-layer stepping
-----------------------------

C1's function is verified in RTL (Parsnip-PFE Interface, section 3.1). A
base-layer stepping synthesized from C1's RTL meets the clock by synthesis's
estimate (+4 ps, against C0's +1 ps, ``make c1-synth``), since synthesis places
the steering where the slot locations meet the search result. Such a stepping
would take C1's RTL and the placement change that section 7.17 names for the
congestion over bank 0.

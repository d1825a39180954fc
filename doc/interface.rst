..
   ==========================================================================
   interface.rst
   Ports, registers and ordering rules of Parsnip-PFE
   ==========================================================================

==============================
Parsnip-PFE Interface
==============================

1. Overview
===========

Parsnip-PFE observes the two tag pipelines of one last-level cache slice and
sends prefetch requests for the lines that it predicts. This document states
what can be seen at its ports and registers. It is the reference for the
testbench and the reference model, and every rule that they check is given
here once.

Addresses are physical line addresses of 42 bits (address bits 47 to 6). The
region number is bits 41 to 6 of the line address (36 bits) and the line offset
is bits 5 to 0. A region holds 64 lines (4 KB).

2. Ports
========

All ports of the ``clk_llc`` domain are sampled and driven on the rising edge of
``clk_llc``. All ports of the ``clk_cfg`` domain are sampled and driven on the
rising edge of ``clk_cfg``. The following table lists every port.

============================== ===== ====== ======== ==============================================
Port                           Dir   Width  Clock    Function
============================== ===== ====== ======== ==============================================
``clk_llc``                    in    1               Slice clock, 1.12 GHz
``clk_cfg``                    in    1               Mesh-stop clock, 400 MHz, asynchronous
``rst_llc_n``                  in    1      async    Reset of the ``clk_llc`` domain, active low
``rst_cfg_n``                  in    1      async    Reset of the ``clk_cfg`` domain, active low
``acc0_valid``                 in    1      clk_llc  Access observed on tag pipeline 0
``acc0_line``                  in    42     clk_llc  Line address of the access
``acc0_pc``                    in    16     clk_llc  PC signature of the access
``acc1_valid``                 in    1      clk_llc  Access observed on tag pipeline 1
``acc1_line``                  in    42     clk_llc  Line address of the access
``acc1_pc``                    in    16     clk_llc  PC signature of the access
``evict_valid``                in    1      clk_llc  Eviction notice
``evict_line``                 in    42     clk_llc  Line address of the evicted line
``pf_valid``                   out   1      clk_llc  Prefetch request valid
``pf_ready``                   in    1      clk_llc  Prefetch request taken
``pf_line0``                   out   42     clk_llc  First line address of the request
``pf_line1``                   out   42     clk_llc  Second line address of the request
``pf_line1_valid``             out   1      clk_llc  ``pf_line1`` carries a request
``cfg_in_valid``               in    1      clk_cfg  Configuration word valid
``cfg_in_ready``               out   1      clk_cfg  Configuration word taken
``cfg_in_data``                in    32     clk_cfg  Configuration word
``cfg_out_valid``              out   1      clk_cfg  Response word valid
``cfg_out_ready``              in    1      clk_cfg  Response word taken
``cfg_out_data``               out   32     clk_cfg  Response word
``scan_en``                    in    1               Scan shift enable, 0 in functional mode
``scan_in``                    in    16              Scan chain inputs
``scan_out``                   out   16              Scan chain outputs, 0 before stitching
============================== ===== ====== ======== ==============================================

The access and eviction ports have no ready. Each cycle with a valid is one
observation. The prefetch port and both configuration ports follow the usual
valid and ready rule: a word is transferred in a cycle in which valid and ready
are both high, and a sender holds its valid and data until the transfer.

3. Operation
============

3.1 Accumulation
----------------

The accumulation table holds up to 96 regions in training, each with a
footprint of 64 bits, one bit a line, and the trigger of its generation (PC
signature and offset of the access that opened it).

An access whose region is in the table sets the line's bit in that region's
footprint. An access whose region is not in the table opens a generation: an
entry is allocated, its footprint is cleared and then holds the access's line,
and the access is the trigger. A trigger makes a lookup request to the pattern
table.

A generation ends in one of three ways:

- an eviction notice whose region is in the table,
- retirement by the table itself, which keeps free entries for new regions,
- replacement, when the entry that an allocation takes holds a generation.

A generation that ends is sent to training with its trigger and footprint.
One whose footprint holds only its trigger line is not trained. Ended
generations wait for their trigger and footprint to be read in a 16-entry
queue, in the order of their endings. Of the generations that end in one
cycle, retirements are queued first, then the replacement by ``acc0``'s new
region, then the replacement by ``acc1``'s, and last the eviction. A
generation ended by eviction that finds the queue full is not trained and is
counted in ``TRAIN_DROPS``. A generation ended by replacement is queued only
if the queue then holds at most 13 entries, counting it, the retirements and
the eviction queued in its cycle and, for ``acc1``'s, ``acc0``'s replacement,
since the last three places are kept for retirements already under way.
Otherwise it is not trained and is counted in ``TRAIN_DROPS``. Either drop
holds also for a generation whose footprint holds only its trigger line, since
its footprint has not been read.

Replaced generations are treated differently in the releases, as the
following table gives.

======= ============ ====================================================================
Release Steppings    Generation ended by replacement
======= ============ ====================================================================
1.0     A0, B0       Not trained, and counted in ``TRAIN_DROPS``.
1.1     A0E1, B0E1   Not trained, and counted in ``TRAIN_DROPS``.
2.0     C0           Trained on the terms above.
======= ============ ====================================================================

The entries are spread over the accumulation memories, entry i in memory i
mod M with M memories (three up to 192 entries and four above in releases 1.0
and 1.1, three in release 2.0, which takes 64 to 96 entries). Retirement keeps at least three
free entries in each memory and takes the oldest entries first, by a
second-chance order kept for each memory: an entry that was accessed since
that memory's retirement pointer last passed it is skipped once. An allocation
counts as an access. Where a memory has no free entry, or every entry of it has
been accessed, which one is retired is free, so even a region accessed in every
cycle can be retired. A replacement takes the entry at the retirement pointer
of the memory that the allocation uses. A replacement does not move the
pointer, so a run of replacements can take the newest generations while older
ones stay. In release 2.0 an entry whose replaced generation still waits in
the queue is passed over by both, and a retirement moves the pointer past it
as if it had been skipped.

In each cycle the table offers one entry to each access port for the next
cycle, in two different memories, a free entry before one that holds a
generation. From release 2.3 a memory whose footprint write queue is filling
(Parsnip-PFE Design Plan, section 5.2) is offered only after every other
memory that has an entry to offer, so its free entries then wait while the
other memories' generations are replaced. An offered entry that holds a
generation is replaced if a new region takes it, even where the other port's
offer is free. Which offer a new
region takes is given below for each release. Stepping C1 was built for
release 2.1, which was not made, since the change does not fit in metal
(Parsnip-PFE Design Plan, section 15.7).

======= ============ ======================================================================
Release Steppings    Entry that a new region takes
======= ============ ======================================================================
1.0     A0, B0       The offer to its own port.
1.1     A0E1, B0E1   The offer to its own port.
2.0     C0           The offer to its own port.
2.1     C1           The offer to its own port, but where it is the cycle's only new region
                     and its own port's offer holds a generation, the other port's offer
                     if that is free and in a memory other than those named by the first
                     two places of the queue of ended generations, queued or not. Not
                     released.
2.2     C0           The offer to its own port.
2.3     C0           The offer to its own port.
======= ============ ======================================================================

A new region that takes the other port's offer is otherwise handled as on its
own port: its trigger makes its lookup request in the same cycle, and an
access of the other port to the same region in that cycle updates the same
entry.

3.2 Pattern table
-----------------

The pattern table has 512 sets of 16 ways. A way holds a valid bit, a PC
signature, a trigger offset, a region hash, a 3-bit age and a footprint. The set
of a trigger is

.. code-block:: text

   index[8:0]  = pc[8:0] ^ {2'b00, pc[15:9]} ^ {offset[5:0], 3'b000}
   bank        = index[0]
   row         = index[8:1]

The region hash is the exclusive OR of the six 6-bit fields of the region
number, ``region[5:0] ^ region[11:6] ^ ... ^ region[35:30]``.

A lookup reads the 16 ways of its set. A way is a full-tag hit when it is valid
and its PC signature, offset and region hash equal the trigger's. It is a
PC-and-offset hit when it is valid and its PC signature and offset are equal.

- If any way is a full-tag hit, the lowest-numbered such way supplies the
  predicted footprint.
- Otherwise each line is predicted when at least ``THRESHOLD`` of the
  PC-and-offset hits have its bit set, with a threshold of 0 as given below.
- Otherwise nothing is predicted.

The trigger line's bit is then cleared. A prediction with no bit left is
dropped silently. Every other prediction is counted in ``PREDICTIONS`` and goes
to the burst queue.

A ``THRESHOLD`` of 0 acts differently in the releases, as the following
table gives. Release 1.1 is ECO 1. Every other value acts the same in both. A value above 16 lets
only a full-tag hit predict, since the 16 ways give 16 votes at most.

======= ============ ====================================================================
Release Steppings    ``THRESHOLD`` of 0
======= ============ ====================================================================
1.0     A0, B0       Acts as 1. A line is predicted when any PC-and-offset hit has its
                     bit set.
1.1     A0E1, B0E1   Turns the vote off. Only a full-tag hit predicts, and a lookup
                     without one predicts nothing.
2.0     C0           As in release 1.1.
======= ============ ====================================================================

A training searches its set for a full-tag hit with the generation's trigger.
On a hit, that way's footprint is replaced by the generation's footprint. On a
miss, the victim is the lowest invalid way, else the lowest way of the largest
age, and it takes the generation's tag and footprint. The written way's age
becomes 0, and every other valid way of the set whose age is below 7 ages by
one. No other way and no other set changes. Lookups do not change ages.

Lookups have priority over trainings in each bank, and each bank has two
trainings in flight at most, never two to one set. At one lookup a cycle the
pattern table writes about 0.37 trainings a cycle when the sets are spread
evenly over both banks, and 0.25 a cycle when every training goes to one set.
Trainings beyond that wait in an 8-entry queue. A training that has waited 32
cycles takes its bank while the lookup queue has room for the lookups that it
delays.

3.3 Issue
---------

The burst queue holds 16 predicted footprints with their region numbers, in
the order of the predictions. The issue engine takes the oldest and sends its
lines in ascending offset order, two a transfer. ``pf_line0`` carries the lower
offset. ``pf_line1_valid`` is low when only one line was left or the burst cap
allows only one more. A footprint leaves the queue when its last line, or its
last line under the burst cap, has been transferred. A prediction that finds
the burst queue full is dropped and counted in ``BURST_DROPS``. The lookup
pipeline never stalls.

``pf_line0``, ``pf_line1`` and ``pf_line1_valid`` are held while ``pf_valid`` is
high and ``pf_ready`` is low. ``pf_line1`` is not defined while
``pf_line1_valid`` is low.

3.4 Timing without contention
-----------------------------

The following table gives the cycle counts that the testbench measures. Cycle
0 is the cycle in which the trigger access is valid at its port.

============================= ======== ==================================================
Figure                        Value    Condition
============================= ======== ==================================================
Trigger to first ``pf_valid`` 8        Pattern table idle, burst queue empty, ``pf_ready`` high
Full footprint drain          32       63 predicted lines, ``pf_ready`` high
Same-region access            1 cycle  An access in cycle 1 hits the entry allocated in cycle 0
============================= ======== ==================================================

The sustained rates are two accesses and one lookup a cycle, and two lines a
cycle at the prefetch port. At these rates no hit update is dropped, at every
size, with one new region a cycle on one access port and hits to the 15
regions opened before it on the other, whether the accumulation table has
free entries or is full and turns over by retirement and replacement. With
the table full, retirement and replacement can end a generation that the
other port still hits, and that hit opens its region again (section 3.1). The
cycle then has two triggers, and a lookup above one a cycle can be dropped
and counted in ``LOOKUP_DROPS``. Two hits a cycle to regions of one memory
whose rows are not queued fill its write queue at a row a cycle, and from the
fifth row on a hit update is dropped in such cycles.

4. Meetings on one entry, set, row or queue
===========================================

Where two requests meet on one resource, the outcome is as follows. Where the
table says that the order is free, the testbench accepts either outcome.

================================================== ============================================================
Meeting                                            Outcome
================================================== ============================================================
Both ports access one region that is in the table  Both lines are set in its footprint.
Both ports access one new region in one cycle      One entry is allocated. ``acc0`` is the trigger and
                                                   ``acc1``'s line is set in the new footprint. One lookup.
Both ports open two different new regions          Two entries, two lookups. ``acc0``'s lookup is queued first.
An access and an eviction of one region in the     The tables are searched as they stood before the cycle.
same cycle, region in the table                    The access's line is set, then the generation ends with it.
An access and an eviction of one region in the     The access opens a generation. The eviction finds nothing
same cycle, region not in the table                and is ignored.
An eviction of a region not in the table           Ignored and not counted.
An access in the cycle after its region's          The access opens a new generation.
eviction
An access to an entry in the cycle before, or the  The access's line is part of the ending generation's
same cycle as, its retirement                      footprint, or opens a new generation. The order is free.
An access to a region in the cycle before, or the  The access's line is part of the replaced generation's
same cycle as, its entry's replacement             footprint, or opens a new generation. The order is free.
An eviction of a region whose entry a new region   The generation ends once, is counted once in
replaces in the same or the next cycle             ``GENERATIONS`` and is trained at most once, on the terms
                                                   of a replaced generation in release 2.0.
Hit update that finds its write queue full         The update is dropped and counted in ``UPDATE_DROPS``. The
                                                   access is not counted in ``ACCESSES``.
Trigger that finds the lookup queue full           The entry is allocated, the lookup is dropped and counted in
                                                   ``LOOKUP_DROPS``.
Lookups to one set in consecutive cycles           Each sees the set as left by all trainings whose write came
                                                   before its read. A training that is between its read and
                                                   its write is not seen. The order is free.
Two trainings to one set                           Applied one after the other, in the order of their endings.
Training and lookup to one set                     A lookup reads either the set before the training or after
                                                   it, never a mixture. The order is free.
Training that finds the training queue full        Dropped and counted in ``TRAIN_DROPS``.
Prediction that finds the burst queue full         Dropped and counted in ``BURST_DROPS``.
Two predictions for one region                     Both are issued. Lines can repeat.
================================================== ============================================================

A lookup or training that finds the pattern table still clearing after reset
waits in its queue. One that finds its queue full meanwhile is dropped and
counted in ``LOOKUP_DROPS`` or ``TRAIN_DROPS`` (section 7).

5. Configuration packets
========================

A request is one header word, followed by one data word for a write. Every
request gets exactly one response, one header word followed by one data word
for a read. Requests are handled one at a time, in order. ``cfg_in_ready`` is
low from the last word of a request until at least the last word of its
response has been accepted.

The header word has the following fields.

======= ========== ==========================================================
Bits    Field      Meaning
======= ========== ==========================================================
31      write      1 for a write, 0 for a read
30      error      Response only: unknown register, or the ``clk_llc`` domain
                   was in reset. 0 in a request.
29:16   reserved   0 in a request, 0 in a response
15:8    tag        Any value
7:0     address    Register address
======= ========== ==========================================================

A response header repeats the write bit, tag and address of its request. A
read response carries the register value as its data word, or 0 when the
error bit is set. A write response is its header word alone. A write to a
read-only register, an unknown address, or any request while the ``clk_llc``
domain is in reset changes nothing and is answered with the error bit set.

6. Registers
============

Registers sit in the ``clk_llc`` domain and are reset by ``rst_llc_n``. The
following table lists them.

======= ================= ==== ============ ==========================================================
Address Name              Type Reset        Function
======= ================= ==== ============ ==========================================================
0x00    ``CTRL``          RW   0x00000001   Bit 0 ``enable``. Other bits read 0.
0x01    ``THRESHOLD``     RW   0x00000002   Bits 4:0, votes needed to predict a line. Other bits read 0.
                                                A write of 0 reads back 0, and acts as section 3.2 gives.
0x02    ``BURST_CAP``     RW   0x00000000   Bits 6:0, lines issued at most from one footprint, 0 for no cap.
0x03    ``STATUS``        RO   0x00000001   Bit 0 is 1 while the pattern table is being cleared (section 7).
0x10    ``ACCESSES``      RC   0            Accesses searched and updated (0 to 2 a cycle)
0x11    ``UPDATE_DROPS``  RC   0            Hit updates dropped on a full write queue
0x12    ``TRIGGERS``      RC   0            Generations opened
0x13    ``LOOKUP_DROPS``  RC   0            Lookups dropped on a full lookup queue
0x14    ``LOOKUPS``       RC   0            Lookups completed
0x15    ``PREDICTIONS``   RC   0            Lookups that predicted at least one line
0x16    ``BURST_DROPS``   RC   0            Predictions dropped on a full burst queue
0x17    ``LINES``         RC   0            Lines transferred at the prefetch port
0x18    ``GENERATIONS``   RC   0            Generations ended (eviction, retirement, replacement)
0x19    ``TRAININGS``     RC   0            Trainings written to the pattern table
0x1a    ``TRAIN_DROPS``   RC   0            Generations not trained for a full queue on the way, and in
                                            releases 1.0 and 1.1 every replaced generation
0x1b    ``EVICTIONS``     RC   0            Eviction notices that ended a generation
======= ================= ==== ============ ==========================================================

RC counters are 32 bits and wrap. A write of any value clears a counter, and
a read does not. A counter counts an event at most four ``clk_llc`` cycles
after it. A read returns the value at the ``clk_llc`` edge at which the
register block performs it.

With ``enable`` at 0, the access and eviction ports are ignored and no counter
changes for them. Lookups, trainings and bursts already in progress complete.
A write takes effect in the ``clk_llc`` cycle after the register block performs
it, which is before its response leaves the endpoint. A new ``THRESHOLD``
applies to lookups that reach the vote after the write, and a new
``BURST_CAP`` to footprints whose first line is issued after the write. The
footprint in issue at the time of the write, and the one queued behind it, may
follow either value.

7. Reset
========

Each domain has its own reset. Both reset inputs are asynchronous and are
synchronized inside the block. The following table gives what each reset does
and its minimum length.

============= ====================== ====================================================================
Reset         Minimum length         Effect
============= ====================== ====================================================================
``rst_llc_n`` 320 ``clk_llc`` cycles Clears the accumulation table, queues, burst queue, registers and
                                     counters. ``pf_valid`` is low from the third ``clk_llc`` edge after
                                     ``rst_llc_n`` falls. Access and eviction ports are ignored. After
                                     the release, all 512 sets of the pattern table are cleared in 256
                                     ``clk_llc`` cycles (section 7.1).
``rst_cfg_n`` 8 ``clk_cfg`` cycles   Clears the configuration endpoint. ``cfg_in_ready`` and
                                     ``cfg_out_valid`` are low from the second ``clk_cfg`` edge after
                                     ``rst_cfg_n`` falls.
============= ====================== ====================================================================

Each reset takes effect at the second edge of its own clock after its input
falls, since assertion is synchronized like release.

The minimum lengths cover the two-stage synchronizers of both domains and the
configuration handshake's round trip, with margin. The clearing of the pattern
table runs after the release and does not need the length of ``rst_llc_n``;
its minimum stays at 320 cycles so that the reset sequence of the slice is the
same as before the clearing moved. Both clocks must run during a reset. A
shorter ``rst_llc_n`` of at least 8 ``clk_llc`` cycles that begins while the
``clk_llc`` domain is out of reset is followed by the same clearing, and no
lookup or training uses the table before it ends.

At power-up the state of both domains is arbitrary. Both resets are then
asserted together, each for at least its minimum length, and ``rst_cfg_n`` is
released no later than ``rst_llc_n``. Every register of both domains is then
known, in four-state simulation too, with nothing but the resets and the
clocks. The order matters because the ``clk_llc`` side leaves its reset state
only once it sees the ``clk_cfg`` side's request idle, and before the first
``rst_cfg_n`` that request level is unknown. After power-up, each reset may be
asserted alone at any time.

``rst_llc_n`` alone: every request received while the reset lasts is answered
with the error bit set. A request in progress when the reset starts, or
received in the first 5 ``clk_cfg`` cycles after it ends, is answered either
with the error bit set or normally, and a normal answer carries correct data.
A write whose header is received while the reset lasts and whose data word is
received after it ends is answered either way. A write that the register block
had already performed stands.

``rst_cfg_n`` alone: a request in progress is lost and gets no response. A write
that was in progress is performed completely or not at all. No other state of
the ``clk_llc`` domain changes.

After either reset, the first request is taken only once both sides of the
handshake are idle, so that nothing from before the reset is taken as its
answer.

An access in the first ``clk_llc`` cycle after the synchronized reset ends is
observed. The synchronizer adds two cycles, so the first access that is
certain to be observed is the one in the third cycle after ``rst_llc_n``
rises.

7.1 Clearing of the pattern table
---------------------------------

The tag macros come up with arbitrary contents, so every reset of
``rst_llc_n`` is followed by a clearing of all 512 sets. While the
synchronized reset is asserted, the clearing's row counter is held at row 0.
In the 256 ``clk_llc`` cycles that follow the end of the synchronized reset,
the cycles in which accesses are observed first, the clearing writes rows 0
to 255 of both banks, one row a cycle. ``STATUS`` bit 0 reads 1 from the
synchronized reset until the last row is written, and 0 from the next cycle
on; a read of ``STATUS`` returns the value at the edge at which the register
block performs it (section 6).

In the meantime:

- Accesses and evictions are taken as at any other time: regions are opened,
  hits update the accumulation table, and generations end.
- A lookup that a new region starts waits in the lookup queue, and a
  training that an ending generation starts waits in the training queue.
  No lookup or training reads or writes a row before the clearing has ended.
- A lookup or training that finds its queue full is dropped and counted in
  ``LOOKUP_DROPS`` or ``TRAIN_DROPS``. Nothing stalls the access ports.
- ``pf_valid`` stays low, since no lookup completes before the clearing ends.

The queued lookups and trainings start in the cycle after the last row is
written, 257 ``clk_llc`` cycles after the synchronized reset ends, and from
then on the table predicts and trains at its full rate.

..
   ==========================================================================
   sizing.rst
   Entry count chosen from the first synthesis
   ==========================================================================

======================================
Run S1. Entry count of the table
======================================

1. Result
=========

The accumulation table is built with 96 entries. The full design was
synthesized at the slow corner (SS, 0.63 V, 100 C) against the functional
constraints at 192, 128 and 96 entries, with the project's synthesis script and
no other change. The count of 96 comes nearest the planned 80,000 cells.

The following table gives the counts. Cells exclude the memories, and slack is
the synthesis estimate of the layout (wires, clock tree and port buffers).

======= ======== ========= ========== ========= =============== ===============
Entries Cells    Registers Cell area  Memories SLVT share      Estimated slack
======= ======== ========= ========== ========= =============== ===============
192     113,299  21,374    50,447 um2 38        1.7%            +1 ps
128     89,874   18,379    47,008 um2 36        1.1%            +9 ps
96      78,733   17,035    45,591 um2 36        1.0%            +2 ps
======= ======== ========= ========== ========= =============== ===============

2. Cause
========

Each entry costs about 360 cells. Three 36-bit comparators an entry (two
access keys and the eviction key) give about 108 compare bits, and the entry's
next-state, age and allocation logic add the rest. At 192 entries the table
alone was 75,800 of the 113,300 cells, in a run that kept module borders.

3. Consequences
===============

The plan gives each accumulation array ceil(entries/64) memories, which is
two at 96 entries. The sustained workload of the testbench was run on that
build and on one with three memories per array, all else equal.

============================ ============ ============
Figure (4,000-cycle window)  2 memories   3 memories
============================ ============ ============
``accesses_per_cycle``       1.953        1.998
Hit updates dropped          189          9
Triggers (4,000 regions)     4,752        4,000
Lookups dropped              744          0
Share of generations trained 0.15         0.38
============================ ============ ============

With two memories the two hit updates and the allocation of a cycle need
three footprint writes against two write ports, and both trigger memories go
to allocations, so retirement fell behind and entries were replaced early
(each replaced region later opened a second generation). The table now keeps
three memories per array up to 192 entries and four above, so the block holds
38 macros at 96 entries, each memory using 32 of its 64 rows.

4. What was not run
===================

Entry counts of 64, 160 and 224 were not synthesized.

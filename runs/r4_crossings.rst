..
   ==========================================================================
   r4_crossings.rst
   Nets across the bank columns, runs P1 to P3
   ==========================================================================

==========================================
Nets Across the Bank Columns (P1 to P3)
==========================================

1. Question
===========

Over a macro column only M6 runs east-west (design review R4). The runs below
count the nets whose pins lie on both sides of each bank column and route the
placed design globally, to find whether the crossing needs a change to the RTL
or to the placement. All three start from the netlist that synthesis wrote for
commit a859be3 (CI run of that commit) and stop at global route. The global
route used M2 to M7 with a layer adjustment of 0.2 and 30 congestion
iterations, without clock nets (no tree yet).

2. Results
==========

The table lists the largest count over a bank 0 column, the overflow that
global route left, and the placed setup slack at SS.

===== =================================== ========= =========== ========== ======== =========
Run   Placement                           Crossing  Overflow    WNS (ps)   Cells    Verdict
===== =================================== ========= =========== ========== ======== =========
P1    as committed                        1,852     83 (M6 77)  +39.5      92,759   kept
P2    channel registers fenced            about     route       -128.2     99,714   rejected
                                          6,900     failed
P3    footprint columns reordered         1,755     117 (M6     +28.3      93,101   rejected
                                                    115)
===== =================================== ========= =========== ========== ======== =========

3. P1, the committed placement
==============================

The nets across the fifth bank 0 column of an earlier placement of the same
RTL (92,759 cells, 1,934 nets across that column) were sorted by their two
ends. About 400 are read data from footprint macros to read registers that the placer had
drawn toward the vote logic in the centre, and about 840 join the two inner
channels of the bank. A read register of footprint macro 0 lay anywhere from
x = 103 um to 221 um (mean 183 um), while its macro's pins face the channel at
x = 97 to 108 um. The count registers of all three channels sat in the centre.

Global route of P1 still left only 83 overflowing edges, and the tightest area
was 107% of what detailed routing can fill, with 2.9% of the die above 100%.

4. P2, fenced channel registers
===============================

The 6,432 read, hold and count registers of the pattern-table channels were
put in one placement region for each channel that their macros face. The
placer kept every other cell out of those regions, so the combinational logic
between the fenced registers moved out of the channels and crossed the banks
instead. The router reported 6,895 nets across bank 0 against 4,960 tracks.

5. P3, column order
===================

The footprint columns were reordered so that each channel holds one of the
three count groups of the RTL. The largest crossing fell by 5% and the overflow
did not fall, so the order was left as it was.

6. Outcome
==========

The crossing is routable at global route without a change to the RTL or the
floorplan. The summed channel counts that design review R4 proposed are not
built. The detailed route of the first routed run gives the final word, and
its record follows.

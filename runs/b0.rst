..
   ==========================================================================
   b0.rst
   B0 layout runs B1 to B6 and sign-off runs F8 and F9
   ==========================================================================

===============================
B0 Layout and Sign-off, F8, F9
===============================

1. Runs
=======

B0 is laid out from A0's final netlist of run F6 in its own outline of
353.592 x 179.280 um (plan, sections 7.7 to 7.10). The layout runs below were
made in the working build with ``make STEPPING=b0``, at 4 threads up to global
route and 8 for detailed routing and the repair after it. Figures are the
flow's own at SS (setup, hold) and FF (hold) on the finished layout.

===== ======= ======================================= ========== ======== ======== ==============================
Run   Commit  Change                                  Setup (ps) Hold SS  Hold FF  Outcome
===== ======= ======================================= ========== ======== ======== ==============================
B1    10011a0 first widths, previous A0 netlist       -15.5 (GR) n/a      n/a      not routed, 8 tracks overflow
B2    368e721 widths from B1's placement              +46.3      +28.6    +10.8    frozen logic fails: remapping
B3    4489ca9 logic kept (no remapping)               +12.3      +28.1    +10.7    26 pins over slew at SS
B4    ba80d82 slew repair in the ECO stage            +12.3      +28.1    +8.6     3 pins over slew at SS
B5    987d81b two ECO rounds                          +12.7      +28.1    +8.6     1 pin over slew at SS
B6    2ccee4f 10% slew margin in the ECO repair       +12.4      +28.1    +8.6     sign-off run F8 passes
===== ======= ======================================= ========== ======== ======== ==============================

2. Causes and fixes
===================

B2 reached timing with the layout tool's logic remapping, and the sign-off
``frozen`` check, which compares B0 with A0's final DEF, counted 16,057
registers whose cones no longer matched A0's gates, although the equivalence
proof found B2 equal to A0. From B3 on the tool keeps the logic
(tools/README.rst), so that B0 differs from A0 only in buffers, sizes, clones
and the clock tree. It costs about 35 ps of setup at global route.

B3's sign-off run, stopped before its end, failed ``electrical`` at 26 pins at
SS (worst 0.452 ns against the limit of 0.32 ns on a scan enable buffer input),
all on nets that detailed routing had laid long in bank 0. The ECO stage now
repairs slew and load on the extracted wires for B0 (B4). In B4 a hold-delay
cell of that repair drove a net rerouted over 192 um for 32 um around the
accumulation column (worst 0.529 ns), so a second round extracts the rerouted
wires and repairs again (B5). B5 left one pin at 0.3245 ns that the repair's
own extraction had passed; the repair now keeps 10% of each limit in hand
(B6). A0 runs none of this and keeps its signed-off layout.

3. Sign-off run F8
==================

Run F8 is ``signoff run signoff/pfe.toml -D stepping=b0 -j 8 --record`` on
layout B6, in the working build of commit 2ccee4f. It took 50 minutes and
wrote the ``pfe-b0`` rows of ``runs/signoff.csv``. Two earlier starts of F8,
on B4, were stopped, the first when the disk filled and the second by the
machine's memory limit beside another sign-off run.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 475 s
   PASS  electrical   13 of 13 items passed, 899 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pfe-b0: 31 passed; not applicable: antenna, levels, record

``frozen`` is the pin comparison with A0: logic, pins and pin order with 0
changes, against A0's final DEF. The own checks on B6, run apart from F8, all
passed: scan shift on A0's 16 chains, four-state reset of RTL and layout
netlist, utilization 64.92% (band 62% to 66%), SLVT 21.93%, insertion delay
372.3 ps at SS and 240.6 ps at FF in both modes, and idle power 2.23% of the
workload's.

======================= =============== ===============
Figure                  A0 (F6)         B0 (F8)
======================= =============== ===============
Die                     368.334 um wide 353.592 um wide
Setup at SS, func       +58.9 ps        +20.3 ps
Setup at SS, shift      +163.1 ps       +130.4 ps
Hold at SS              +25.8 ps        +27.8 ps
Hold at FF              +10.7 ps        +8.3 ps
IR drop VDD, VSS        2.20%, 2.07%    1.85%, 2.40%
Clock skew, port skew   45.7, 16.2 ps   47.5, 13.0 ps
Mean clk_llc arrival SS 278.4 ps        313.5 ps
Cell area               15,125 um2      15,292 um2
Power at the workload   206.2 mW        207.6 mW
======================= =============== ===============

4. Release run F9
=================

Run F9 is ``signoff run signoff/pfe.toml -D stepping=b0 -j 6 --release`` on
layout B6, in the working build of commit 3ea1ab1, whose ``views/b0`` holds the
views of B6. It compared F8's record and the kept views, and applied the
release bars. It took 79 minutes, beside a CI run for its first half.

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 2 s
   PASS  frozen       3 of 3 items passed, 886 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS pfe-b0: 32 passed; not applicable: antenna, levels

5. Worst paths
==============

The five worst setup paths at SS in func all lie in bank 0, the densest part
of B0 (plan, section 7.9): four from a tag read register to a training slot's
hold register (stage 4, the training compare), at +20.3 to +28.8 ps, and one
from a bank arbiter's slot state to tag macro 6 (stage 3), at +23.7 ps. In
shift mode the worst is the configuration crossing, ``request_address[4]`` to
``u_reg_block.captured[9][1]`` at +130.4 ps, bounded by the set_max_delay of
one clk_llc period. The five worst hold paths at FF are scan stitches into an
SI pin, +8.3 to +11.2 ps; the worst, ``u_burst_queue.pf_line1[8]`` to
``bank[0].count_channel0[190]``, joins the north end to bank 0, since B0 keeps
A0's chain order.

Next for more margin: re-stitching the chains by B0's placement would take
333 scan nets off bank 0's first column, with the scan inputs then listed in
the frozen check's exceptions; and the bank 0 channels could take back some
of the width that the west region holds.

..
   ==========================================================================
   integration.rst
   Chip integration notes for Parsnip-PFE
   ==========================================================================

===============================
Parsnip-PFE Integration Notes
===============================

1. Design
=========

Parsnip-PFE is the footprint prefetch engine of one last-level cache slice. It
observes the slice's two tag pipelines and its eviction notices and sends
prefetch requests, two line addresses a cycle, to the slice. It is a hard block
of one flat level, ``pfe``, in ASAP7, with about 80,000 cells and 38 SRAM
macros, and runs at 1.12 GHz at the SS corner. Its ports, registers and
configuration packets are specified in the Parsnip-PFE Interface, and its
implementation in the Parsnip-PFE Design Plan.

The block is released in two steppings from the same RTL. A0 ships in the
original outline. B0 gives up a strip of 4% of the width at the east edge to
the snoop filter and keeps the pins of the other three edges. Release 2.0
adds C0, a base-layer stepping in B0's outline with B0's pins, laid out from
its own RTL, which trains replaced generations. Sections 1 to 12 describe A0
and B0, and section 13 gives what C0 changes. Every figure in
these notes names the run that produced it. The A0 figures come from run F6,
a whole sign-off run of A0 from a clean checkout, and from its release run F7,
which rebuilt F6's layout byte for byte, both described in A0 Closure, Runs F6
and F7. The B0 figures come from layout B6 of B0, which is laid out from F6's
final netlist, and from its sign-off run F8, described in B0 Layout and
Sign-off, F8. Run F10, one ``make signoff`` of both steppings from a clean
checkout, rebuilt both layouts byte for byte and gave the same figures
(Release Run F10). The release and its views are listed in Parsnip-PFE
Release 1.0.

2. Outline and core
===================

The outline is a rectangle of about 2:1, long side east-west. The core keeps
a margin of 2.16 um inside the die on every side. The sizes of each stepping
are given below. Utilization is the area of the standard cells and taps over
the core that the macros and their blockages leave free, as the project's
utilization check reads it on the routed layout.

======== ======================= ======================= ============= ========
Stepping Die (um)                Core (um)               Utilization   Run
======== ======================= ======================= ============= ========
A0       368.334 x 179.280       364.014 x 174.960       58.00%        F6, F7
B0       353.592 x 179.280       349.272 x 174.960       64.92%        B6
======== ======================= ======================= ============= ========

B0's die is 14.742 um narrower than A0's, with the same height and origin, so
its east edge lies 14.742 um further west. Signals route on M1 to M7, and M8
and M9 carry only power. No pin, wire or cell of the block lies outside its
outline, so the snoop filter abuts the east edge directly. The LEF abstract of
each stepping gives the same size as its DEF (section 10).

3. Pins
=======

The edges face the neighbours listed below.

===== ============================== ===================================== ==========
Edge  Neighbour                      Signal pins                           Layers
===== ============================== ===================================== ==========
West  The slice's two tag pipelines  Access and eviction ports             M4, M6
North Consumer of prefetch requests  Prefetch port                         M5, M7
South Mesh stop, clock and reset     Configuration ports, clocks, resets   M5, M7
      sources, scan access           and scan
East  Snoop filter, abutting         None
===== ============================== ===================================== ==========

Pins alternate between the two layers of their edge, stay clear of the supply
straps of their layer and keep 10 um from the corners. Buses keep their bits in
ascending order. The easternmost north and south pins stand at 333.328 um, so
none lies in B0's strip, and B0 keeps every pin of A0 at the same position, on
the same layer and in the same order. The groups lie along each edge in the
order below.

===== ================================================= ===== =================================================
Edge  Group, in order                                   Pins  Placement
===== ================================================= ===== =================================================
West  ``acc0_line``, ``acc0_pc``, ``acc0_valid``        59    Spread evenly over the whole edge, from north to
                                                              south, so that the capture flops line up behind
                                                              the pins
West  ``acc1_line``, ``acc1_pc``, ``acc1_valid``        59    Following ``acc0_``
West  ``evict_line``, ``evict_valid``                   43    Following ``acc1_``, down to the south end
North ``pf_valid``, ``pf_ready``, ``pf_line1_valid``,   87    Centred over the centre region, from west to
      ``pf_line0``, ``pf_line1``                              east, on a step of 0.384 um
South ``scan_in[i]`` with ``scan_out[i]``, i = 0 to 15  32    One pair under each of 16 equal strips from the
                                                              west, the strip of chain i
South ``clk_llc``                                       1     Near the middle of the width
South ``clk_cfg``, ``rst_cfg_n``, ``cfg_in_*``,         72    Centred under the centre region, on a step of
      ``cfg_out_*``, ``rst_llc_n``, ``scan_en``               0.384 um
===== ================================================= ===== =================================================

The supplies ``VDD`` and ``VSS`` are pinned as the block's M9 straps, 1.6 um
wide with a VDD and VSS pair every 8.64 um across the whole block.

The table below gives each signal pin with its edge, layer and position,
measured at the pin's centre from the south-west corner of the die, along the
edge (north for the west edge, east for the north and south edges). It is
generated from the final DEF of run F6 by ``make pin-table``
(scripts/pin_table.py). One table serves both steppings, since B0's pins are
A0's. The sign-off command compares B0's pins and pin order with A0's final
DEF in its ``frozen`` check, which found 0 changes of pins and pin order in
F8.

.. include:: pins_a0.rst

4. Clocks
=========

The block takes two clocks, as listed below. Both run at 100 MHz in shift mode.

=========== ====================== ============================ ===============================================
Clock       Frequency              Pin                          Inside the block
=========== ====================== ============================ ===============================================
``clk_llc`` 1.12 GHz (892.8 ps)    South edge, near the middle  Insertion delay at most 380 ps to every flop
                                   of the width                 and macro clock pin, at every corner.
                                                                Uncertainty 27 ps for setup, 8 ps for hold
``clk_cfg`` 400 MHz (2.5 ns),      South edge, among the        Small tree of its own, no insertion target
            asynchronous to        configuration pins
            ``clk_llc``
=========== ====================== ============================ ===============================================

The insertion delay target lines the block's registers up with the tag
pipelines' own. The chip's tree therefore delivers ``clk_llc`` to the pin so
that the block's registers, at most 380 ps behind the pin, are clocked with the
tag pipelines' registers. Clock gating inside the block keeps its idle
standard-cell power within 15% of its sustained-workload figure, so its clock
power falls when the slice is idle.

4.1 Insertion delay and latency
-------------------------------

The insertion delays of ``clk_llc`` are listed below. The latest and earliest
arrivals of the rising edge at the register and macro clock pins come from the
project's insertion delay check, the same in both modes. The mean arrival at
the registers is the one that the port budgets count from (section 5.1). It is
given as the hand-off SDC of each mode and corner states it, written by ``make
views`` from the stepping's layout on the router's extraction.

======== ====== ============ ============== ================ ================ ======
Stepping Corner Latest (ps)  Earliest (ps)  Mean, func (ps)  Mean, shift (ps) Run
======== ====== ============ ============== ================ ================ ======
A0       SS     339.6        223.6          279.3            277.5            F6, F7
A0       TT     Not checked  Not checked    216.7            213.3            F6, F7
A0       FF     222.9        148.2          183.9            178.8            F6, F7
B0       SS     372.3        255.1          311.5            320.3            B6
B0       TT     Not checked  Not checked    240.0            241.3            B6
B0       FF     240.6        160.7          202.5            199.4            B6
======== ====== ============ ============== ================ ================ ======

B0's latest arrival at SS leaves 7.7 ps below the 380 ps limit, where A0's
leaves 40.4 ps. The limit applies to the rising edge, at which every
register and memory of the block is clocked (Parsnip-PFE Design Plan, section
8.1). The insertion delay check judges that edge and prints the falling edge
beside it. The falling edge of B6 arrives at up to 384.7 ps at SS, as the
router's own timing report gives it, and sets only the high and low phases at
the block's clock pins.
B0's insertion figures were checked on B6 after F8, apart from the sign-off
run, and again among the own checks of F10 with the same result.

The mean arrival of ``clk_cfg`` at its registers in the functional mode is
119.3 ps at SS and 68.8 ps at FF in A0, and 130.1 ps and 75.6 ps in B0, from
the same SDC files. On its own extraction the sign-off command reads the mean
arrival of each clock at its registers in every corner, the same in both
modes to 0.01 ps, as listed below for the functional mode.

======== ====== ========================= ========================= ======
Stepping Corner ``clk_llc`` mean (ps)     ``clk_cfg`` mean (ps)     Run
======== ====== ========================= ========================= ======
A0       SS     278.4                     118.2                     F6, F7
A0       TT     216.7                     85.7                      F6, F7
A0       FF     184.4                     68.4                      F6, F7
B0       SS     313.5                     127.3                     F8
B0       TT     242.1                     92.9                      F8
B0       FF     204.8                     74.5                      F8
======== ====== ========================= ========================= ======

The same check gives the clock skew over the registers, the largest skew among
the port registers of each clock at SS and the worst clock slew at TT, as
listed below.

======== ========= ========================= ========================= ============ ======
Stepping Skew (ps) Port skew, ``clk_llc``    Port skew, ``clk_cfg``    Slew at TT   Run
                   (ps)                      (ps)                      (ps)
======== ========= ========================= ========================= ============ ======
A0       45.7      16.2                      1.6                       30.7         F6, F7
B0       47.5      11.8                      13.0                      47.1         F8
======== ========= ========================= ========================= ============ ======

The port skew limits are 44.6 ps for ``clk_llc`` and 125 ps for ``clk_cfg``
in the functional mode, and the clock slew limit is 60 ps.

5. Port timing
==============

The port budgets are the specification's limits. Each port is driven by a
``BUFx2_ASAP7_75t_R`` and loaded with 5 fF. The budgets are listed below.

====== ============ ============ =====================================================================
Mode   Input delay  Output delay Ports
====== ============ ============ =====================================================================
func   360 ps                    ``acc0_*``, ``acc1_*``, ``evict_*``
func   400 ps                    ``pf_ready``
func                400 ps       ``pf_valid``, ``pf_line0``, ``pf_line1``, ``pf_line1_valid``
func   1.25 ns                   ``cfg_in_valid``, ``cfg_in_data``, ``cfg_out_ready``
func                1.25 ns      ``cfg_in_ready``, ``cfg_out_valid``, ``cfg_out_data``
func   360 ps       400 ps       ``scan_in``, ``scan_out``
shift  5.0 ns       5.0 ns       Every port
====== ============ ============ =====================================================================

The delays given are maximum delays, and the minimum delays are 0 throughout.
The access and eviction ports have no ready, and the prefetch and configuration
ports follow the valid and ready rule of the Interface, section 2. ``scan_en``
is held at 0 in functional mode and has the shift budget in shift mode, where
its paths to every scan flop and clock gate are timed. ``rst_llc_n`` and ``rst_cfg_n`` are
asynchronous inputs, synchronized inside the block, with a bound of one
``clk_llc`` period to the first synchronizer stage.

5.1 Reference of the budgets
----------------------------

The budgets count from the mean arrival of the port's clock at the block's
registers, not from the clock pin. An input budget of 360 ps thus means that
the data must arrive 360 ps after the block's registers are clocked on
average, and the chip's own launch registers, clocked with them, see the same
edge. For timing against the clock at the pin, the mean arrival of section 4.1
is added to an input budget and taken from an output budget.

The project's constraints (constraints/pfe_func.sdc and pfe_shift.sdc) find
that arrival on the layout through a helper of the sign-off installation. The
hand-off SDC stands alone instead. It gives each clock's arrival as numbers,
those at the register nearest the mean, early for minimum and late for
maximum delays, and writes every budget against the clock edge at the port, so
that each mode has one SDC a corner. Read on the final DEF and SPEF in a plain
OpenROAD session, it gives the same slacks as the project's constraints, as
listed below (``make check-views-sdc``).

For A0 the check ran among the own checks of F7, on the views that F7
rebuilt. For B0 it ran after F8 on the views built from layout B6. Both ran
again among the own checks of F10, where the largest port difference was
0.0003 ps for A0 and 0.0005 ps for B0. The figures, the same in F10, are
listed below.

======== ===== ====== ============== ============== ============== ============== ===============
Stepping Mode  Corner Setup, project Setup,         Hold, project  Hold,          Largest port
                      (ps)           hand-off (ps)  (ps)           hand-off (ps)  difference (ps)
======== ===== ====== ============== ============== ============== ============== ===============
A0       func  SS     +52.761        +52.761        +25.581        +25.581        0.0001
A0       func  FF     +282.177       +282.177       +10.858        +10.858        0.0003
A0       shift SS     +741.654       +741.654       +53.856        +53.856        0.0001
A0       shift FF     +824.970       +824.970       +19.260        +19.260        0.0001
B0       func  SS     +12.411        +12.411        +28.050        +28.050        0.0002
B0       func  FF     +283.730       +283.730       +8.599         +8.599         0.0003
B0       shift SS     +763.913       +763.913       +50.660        +50.660        0.0005
B0       shift FF     +831.523       +831.523       +19.544        +19.544        0.0005
======== ===== ====== ============== ============== ============== ============== ===============

The check compares the worst setup and hold slacks, the slack at every port
that a path starts or ends at (676 in the functional mode, 22 in shift mode),
and the five worst port paths of each kind. No port differs by more than
0.0005 ps, the rounding of the arrivals written. The worst port paths of A0's
functional mode at SS are listed below with both slacks.

===== =================== ================================================================================= ============ =============
Check Port                Other end of the worst path                                                       Project (ps) Hand-off (ps)
===== =================== ================================================================================= ============ =============
Setup ``pf_ready``        ``u_burst_queue.pf_last$_SDFFE_PP0P_/D``                                          +138.289     +138.289
Setup ``acc0_valid``      ``u_obs_input.u_clock_gate.u_icg/ENA``                                            +139.489     +139.489
Setup ``scan_out[7]``     ``u_pattern_table.bank[0].u_bank.footprint[0].u_ways.read_row[90]$_DFFE_PP_/QN``  +154.617     +154.617
Setup ``evict_valid``     ``u_obs_input.u_clock_gate.u_icg/ENA``                                            +156.676     +156.676
Setup ``scan_in[10]``     ``u_cfg_endpoint.request_tag[3]$_DFFE_PP_/SI``                                    +176.549     +176.549
Hold  ``acc1_valid``      ``clockgate$_2602/ENA``                                                           +45.963      +45.963
Hold  ``cfg_in_data[11]`` ``u_cfg_endpoint.request_tag[3]$_DFFE_PP_/D``                                     +50.085      +50.085
Hold  ``cfg_in_data[7]``  ``u_cfg_endpoint.request_address[7]$_DFFE_PP_/D``                                 +50.454      +50.454
Hold  ``cfg_in_data[4]``  ``u_cfg_endpoint.request_address[4]$_DFFE_PP_/D``                                 +51.090      +51.090
Hold  ``cfg_in_data[6]``  ``u_cfg_endpoint.request_data[6]$_DFFE_PP_/D``                                    +52.669      +52.669
===== =================== ================================================================================= ============ =============

In B0 the worst port paths of the same mode and corner are ``pf_ready`` for
setup, at +130.643 ps, and ``scan_in[9]`` for hold, at +32.399 ps.

These figures are on the kit's libraries and the router's extraction, read in
a plain OpenROAD session, so they differ from the sign-off command's own, which
reads its own extraction. The check fails on a copy of the functional SS file
with the access port budget at 350 ps in place of 360 ps
(``make check-views-sdc-bad``).

6. Resets
=========

Each clock domain has its own reset, active low. Either may be asserted at any
time, alone or with the other and without relation to its clock. Its assertion
and its release are both synchronized inside the block in two stages, so it
takes effect at the second edge of its domain's clock after the input falls.
Both clocks must run during a reset of either. The minimum lengths are the
following.

============= ============================= ===================================================
Reset         Minimum length                Covers
============= ============================= ===================================================
``rst_llc_n`` 320 ``clk_llc`` cycles        The reset synchronizers of both domains and the
              (286 ns)                      configuration handshake's round trip, with margin
``rst_cfg_n`` 8 ``clk_cfg`` cycles (20 ns)  The reset synchronizer and the configuration
                                            handshake's round trip
============= ============================= ===================================================

At power-up both resets are asserted together, each for at least its minimum
length, and ``rst_cfg_n`` is released no later than ``rst_llc_n``. Every
register of both domains is then known. After power-up, each reset may be
asserted alone at any time. The Interface, section 7, gives the effect of each
reset, alone and together. The first access that is certain to be observed
after ``rst_llc_n`` is the one in the third ``clk_llc`` cycle after its rising
edge, since the synchronizer adds two cycles.

6.1 Clearing after reset
------------------------

The tag macros come up with arbitrary contents, so every ``rst_llc_n`` is
followed by a clearing of the pattern table, as the Interface specifies in
section 7.1. The clearing writes one row of both banks a cycle, in the 256
``clk_llc`` cycles after the synchronized reset ends, and ``STATUS`` bit 0
reads 1 until the last row is written. Accesses and evictions are observed
meanwhile and nothing stalls the access ports. Lookups wait in the lookup
queue and trainings in the training queue, those that find their queue full
being dropped and counted. ``pf_valid`` stays low, and the queued work starts
257 cycles after the synchronized reset ends. The chip therefore sees no
prefetch for about 259 ``clk_llc`` cycles (290 ns) after ``rst_llc_n`` rises.

7. Configuration
================

The block is configured and read over its configuration ports by in-band
packets from the mesh stop, 32-bit words with a valid and ready handshake in
each direction. The packet format is given in the Interface, section 5, and the
registers in section 6. After reset the block is enabled, with a threshold of 2
and no burst cap.

A ``THRESHOLD`` of 0 acts differently in the two releases, as the following
table gives for each stepping (Parsnip-PFE Interface, section 3.2). Release
1.1 is ECO 1, which gives the steppings A0E1 and B0E1 from the final layouts
of A0 and B0. Their views are kept in ``views/a0e1`` and ``views/b0e1``.

======= ======== ============================================================================
Release Stepping ``THRESHOLD`` of 0
======= ======== ============================================================================
1.0     A0       Acts as 1. A line is predicted when any PC-and-offset hit has its bit set.
1.0     B0       Acts as 1, as in A0.
1.1     A0E1     Turns the vote off. Only a full-tag hit predicts.
1.1     B0E1     Turns the vote off, as in A0E1.
======= ======== ============================================================================

Everything else at the pins is the same in all four steppings. The reset
value, the register map, the ports and pins, the lookup timing of 8 cycles
from trigger to the first ``pf_valid``, the rates, the drain and the counters
do not change, a write of 0 reads back 0, and a new threshold applies as the
Interface, section 6, gives. A0E1 keeps A0's outline and pins, and B0E1
keeps B0's.

8. Power
========

The power of both steppings is listed below. The totals and the memories' and
clock network's shares are the sign-off command's, at TT on the sustained
workload of the testbench. The standard-cell figures of the workload and of
idle come from the project's idle power check on the layout netlist, at TT
with the router's extraction.

=========================================== ============= ===== ============= =====
Figure                                      A0            Run   B0            Run
=========================================== ============= ===== ============= =====
Total at TT, sustained workload             206.18 mW     F6    207.56 mW     F8
Memories, sustained workload                174.47 mW     F6    174.60 mW     F8
Clock network, sustained workload           14.17 mW      F6    14.77 mW      F8
Standard cells, sustained workload          40.38 mW      F6    42.37 mW      B6
Standard cells, idle                        0.66 mW       F6    0.95 mW       B6
Idle against workload, standard cells       1.64%         F6    2.23%         B6
=========================================== ============= ===== ============= =====

The memories' figures rest on their typical-only views and are estimates
(section 11). F7 gave the same A0 figures as F6. On the workload B0's standard
cells take 2.0 mW more than A0's, 1.0 mW of it in the clock network.

8.1 Bumps and feed points
-------------------------

The block has one supply pair, ``VDD`` and ``VSS``, fed at the chip's bumps, 50
um apart for each rail. Each bump is taken as points on the block's M9 straps
of its net under its 16 um pad, and the straps are dense enough that every pad
covers at least two of them. The VDD bumps lie in rows at 25, 75, 125 and 175
um from the south edge and the VSS bumps in rows at 0, 50, 100 and 150 um, in
columns about 52 um apart. Each stepping's points are written from its own
grid by scripts/bump_sources.py into its sign-off configuration, as counted
below.

======== ========== ========== ===============================================
Stepping VDD points VSS points Pattern
======== ========== ========== ===============================================
A0       168        165        14 VDD and 15 VSS bump columns
B0       168        154        A0's bumps, less the easternmost VSS column
                               at 358.4 um, which lies beyond B0's east edge
======== ========== ========== ===============================================

8.2 IR drop
-----------

The block is signed off with a static drop of at most 3% on each rail, taking
2 mW for each pattern-table macro and 1 mW for each accumulation macro. That
drop runs from the bump points down, and the drop above the bumps is the
chip's. The figures below rest on the memories' stated power and are
estimates.

======== ==================== ==================== ========
Stepping VDD                  VSS                  Run
======== ==================== ==================== ========
A0       2.20% (15.4 mV)      2.07% (14.5 mV)      F6, F7
B0       1.85% (13.0 mV)      2.40% (16.8 mV)      F8
======== ==================== ==================== ========

9. Scan
=======

Every flop is a scan flop behind a clock gate whose test enable is ``scan_en``.
Shift runs at 100 MHz on both clocks in phase, with ``scan_en`` high. The 16
chains run from ``scan_in[i]`` to ``scan_out[i]``, chain i in the i-th of 16
equal strips from the west. The ASAP7 scan flop has only an inverted output,
so a chain of an odd number of flops inverts. A chain that passes from
``clk_cfg`` flops to ``clk_llc`` flops does so through a lockup latch
(``scan_lockup_*``). The chains are listed below, from A0's stitch report of
run F6.

======== ================== ================= ============== ========
Stepping Chains             Flops a chain     Lockup latches Run
======== ================== ================= ============== ========
A0       16, 17,351 flops   1,084 or 1,085    1, chain 10    F6
B0       A0's chains        1,084 or 1,085    1, chain 10    B6
======== ================== ================= ============== ========

B0 is laid out from A0's stitched netlist, and its placement neither swaps nor
restitches scan flops, so each chain keeps A0's flops in A0's order. The
sign-off command's ``frozen`` check compares B0's logic with A0's final
netlist. A load of the longest chain takes 1,085 x 10 ns = 10.85 us. The shift
simulation of every chain passed on the layout netlists of F6, F7 and B6, with
the lengths and order of A0's stitch.

10. Hand-off views
==================

Each stepping is handed over with the views below. ``make views
STEPPING=a0`` (or ``b0``) builds them from the stepping's finished layout into
``build/views/STEPPING``.

=============== ================================================ ===================================================
View            Corners or modes                                 Notes
=============== ================================================ ===================================================
GDS             One                                              Merged with the ASAP7 cell layouts. The memories
                                                                 have abstracts only, so their cells stay empty
LEF             One                                              Outline, pins with their layers, obstructions on
                                                                 M1 to M7, supply pins on M9
Liberty         SS (0.63 V, 100 C), TT (0.70 V, 25 C),           One timing model a corner, each written in a
                FF (0.77 V, 0 C)                                 session of its own, from constraints without the
                                                                 ports' driving cell
Netlist         One                                              Verilog of the routed block with its scan chains
DEF             One                                              The routed block with its supply straps
SPEF            SS, TT, FF                                       The router's extraction of the finished layout.
                                                                 ASAP7 has one extraction rule set, so the three
                                                                 files are the same
SDC             ``func`` and ``shift``, each at SS, TT and FF    Stand-alone, with the port budgets resolved
                                                                 (section 5.1), in ps and fF
=============== ================================================ ===================================================

The small views, LEF, Liberty and SDC, are kept as generated files in
``views/a0`` (from F6's layout) and ``views/b0`` (from B6's), each with a
first line that names its generator. ``make views-keep STEPPING=...`` copies
them there from a new build. The sign-off command's ``rebuilt`` check compares
them with the ones just built, with Liberty figures within 1%. In F7 it passed
10 of 10 items on A0's views. In F8 it also passed 10 of 10 items, but the
kept and the built views of B0 were then both still those of layout B4, since
``views/b0`` was rebuilt from B6 only after F8. In B0's release run F9 the
check passed 10 of 10 items on the kept views of B6. The large views, GDS,
netlist, DEF and SPEF, are kept by size and SHA-256 in each stepping's
``manifest.txt``. The digest of the GDS is taken with the dates of its library
and structure records set to zero, since the merge writes the date of the run.

``make check-views`` compares the rebuilt large views with the manifest, the
LEF's and the models' pins with the netlist's ports, and the LEF's size with
the die. Run among F7's own checks on A0 and after F8 on B6's views, it found
353 ports alike in the netlist, the LEF and the three models of each stepping,
LEF sizes of 368.334 x 179.28 um for A0 and 353.592 x 179.28 um for B0, and the
six large views of each stepping equal to its manifest.

11. What the timing models leave out
====================================

The timing models leave out the path exceptions that name ``-through`` or
``-to`` points, so they can be tighter than the block's own timing. This
concerns the crossings between the two clocks and the scan paths behind the
lockup latch, none of which reach a port. Their clock-to-output times include
the block's clock tree. At a load of 5 fF and an ideal clock edge,
``pf_valid`` follows ``clk_llc`` by up to 471 ps at SS and 272 ps at FF in
A0's models (F6), and by up to 498 ps at SS and 285 ps at FF in B0's (B6).

The memories have a typical-corner Liberty view only. The SS and FF figures of
the block therefore rest on the memories' typical timing, derated by 10% either
way, and every figure on a path through a memory is an estimate. This holds for
the setup and hold slacks of those paths, the models' arcs through them, the
memories' power and the IR drop.

12. B0 re-release
=================

For B0 the snoop filter grows into a strip of 4% of the width along the east
edge. B0's die is the widest on the site grid within 96% of A0's width, 14.742
um narrower. The height is unchanged and the east edge moves west by the width
of the strip.

The RTL stays frozen. B0 starts from A0's final netlist, the one of F6, with
the buffers of A0's clock tree and repair taken out, and is proved equivalent
to it by the sign-off command's ``equiv`` check. Floorplan, placement, clock
tree and routing are redone, and the macros keep A0's column order. Repair may
buffer, size and clone gates but rebuilds no logic, so that the ``frozen``
check can compare B0's logic with A0's. North, south and west pins keep their
positions, layers and order. B0 signs off against A0's limits, with
utilization at about 64% in place of 58%. For the chip, B0 changes the outline
and the views of section 10, and nothing else at the block's pins. Its views
are built by ``make views STEPPING=b0``, with no change to the rules.

B0's timing margins are thinner than A0's, since the narrower banks and the
denser west region lengthen the nets that cross them. The worst slacks that
the sign-off command reads on its own extraction are listed below for each
mode and corner.

===== ====== ============== ============== ============= =============
Mode  Corner Setup, A0 (ps) Setup, B0 (ps) Hold, A0 (ps) Hold, B0 (ps)
===== ====== ============== ============== ============= =============
func  SS     +58.9          +20.3          +25.8         +27.8
func  TT     +237.0         +220.7         +15.9         +16.6
func  FF     +284.0         +284.1         +10.7         +8.3
shift SS     +163.1         +130.4         +25.8         +27.8
shift TT     +409.6         +347.1         +15.9         +16.6
shift FF     +544.2         +471.3         +10.7         +8.3
===== ====== ============== ============== ============= =============

The A0 figures are those of F6 and F7, the B0 figures those of F8. On the
router's extraction of B6 the worst setup slack at SS is +12.4 ps and the
worst hold slack at FF +8.6 ps, against +52.8 ps and +10.9 ps on A0's layout
(section 5.1). B0's slew and load are repaired on the extracted wires after
routing, in two rounds that keep 10% of each limit in hand, and F8's
``electrical`` check passed all 13 of its items.

13. C0, release 2.0
===================

C0 is a new base-layer stepping in B0's outline, laid out from its own RTL.
Its die, core and every west, north and south pin are B0's, on the same layers
and in the same order, and the east edge has no pin. For the chip, C0 replaces
B0 in place. What changes for integration is listed below.

======================= ==============================================================================
Item                    Change from B0
======================= ==============================================================================
Outline and pins        None. The sign-off ``frozen`` check compares C0's final DEF with B0's released
                        one for pins, pin order and outline and finds no change.
Abstract                C0's LEF equals B0's in outline and pins. Its obstructions follow C0's own
                        routing, so the LEF is a new file.
Timing models           New Liberty views at SS, TT and FF from C0's layout. Port budgets and the
                        port timing rules of section 5 are unchanged.
Hand-off SDC            Same constraints and budgets, written for C0.
Spare map               New view, ``pfe_spares.tsv``, one line per spare cell with its master and its
                        lower-left corner. It serves a later metal-only change.
``TRAIN_DROPS``         No longer counts replaced generations, which C0 trains. It counts the
                        generations dropped for a full queue on the way (Parsnip-PFE Interface,
                        section 3.1).
``THRESHOLD`` of 0      Turns the vote off, as in release 1.1.
Scan                    16 chains as before, stitched by C0's own placement, 1,113 or 1,114 flops
                        each. The scan patterns of B0 do not apply to C0.
======================= ==============================================================================

The worst slacks that the sign-off command reads on its own extraction of C0
are listed below beside B0's, from run G3 for C0 and run F8 for B0.

===== ====== ============== ============== ============= =============
Mode  Corner Setup, B0 (ps) Setup, C0 (ps) Hold, B0 (ps) Hold, C0 (ps)
===== ====== ============== ============== ============= =============
func  SS     +20.3          +15.3          +27.8         +22.3
func  TT     +220.7         +209.1         +16.6         +16.8
func  FF     +284.1         +254.2         +8.3          +10.2
shift SS     +130.4         +123.5         +27.8         +22.3
shift TT     +347.1         +352.1         +16.6         +16.8
shift FF     +471.3         +475.2         +8.3          +10.2
===== ====== ============== ============== ============= =============

C0's worst hold path at FF no longer runs along a scan stitch from the north
end into bank 0, as B0's did, since its chains follow its own placement.

14. C0, release 2.2
===================

Release 2.2 is C0 laid out again, as layout H2, from RTL in which the
accumulation table's allocator passes over a macro whose footprint write
queue is filling, so that two accesses a cycle drop no hit update
(Parsnip-PFE Interface, section 3.4). Outline, pins, ports, register map and
reset values are release 2.0's. What changes for integration is listed below.

======================= ==============================================================================
Item                    Change from release 2.0
======================= ==============================================================================
Outline and pins        None. The sign-off ``frozen`` check compares H2's final DEF with B0's released
                        one for pins, pin order and outline and finds no change.
Abstract                None. H2's LEF equals release 2.0's, byte for byte.
Timing models           New Liberty views at SS, TT and FF from H2.
Hand-off SDC            The shift SDC no longer holds ``scan_en`` at 1. It gives it the shift budget
                        of every port, 0 to 5 ns, so the chip's ``scan_en`` is timed to every scan
                        flop and clock gate in shift mode, setup and hold.
Function                No hit update is dropped at the sustained rates. Which memory a new region
                        takes, which the ports do not show, follows the new allocator.
Scan                    16 chains of 1,113 or 1,114 flops, stitched by H2's placement. The scan
                        patterns of release 2.0 do not apply.
======================= ==============================================================================

The worst slacks that the sign-off command reads on its own extraction are
listed below, from run G3 for release 2.0 and run G4 for release 2.2. Shift
mode now times ``scan_en`` and the functional paths as well.

===== ====== ================ ================ =============== ===============
Mode  Corner Setup, 2.0 (ps)  Setup, 2.2 (ps)  Hold, 2.0 (ps)  Hold, 2.2 (ps)
===== ====== ================ ================ =============== ===============
func  SS     +15.3            +30.6            +22.3           +28.8
func  TT     +209.1           +206.2           +16.8           +17.0
func  FF     +254.2           +251.7           +10.2           +11.2
shift SS     +123.5           +139.0           +22.3           +28.8
shift TT     +352.1           +386.3           +16.8           +17.0
shift FF     +475.2           +521.8           +10.2           +11.2
===== ====== ================ ================ =============== ===============

The paths from ``scan_en`` have a hold slack of +138.4 ps at SS, +88.1 ps at
TT and +52.0 ps at FF, and a setup slack of +2,282.4 ps at SS against the
budget of 5 ns.

15. C0, release 2.3
===================

Release 2.3 is C0 laid out again, as layout H3, from RTL in which the
accumulation table's allocator passes over a memory whose footprint write
queue is filling before it prefers a free entry, so that two accesses a cycle
drop no hit update with the table full as well (Parsnip-PFE Interface,
section 3.4). Outline, pins, ports, register map and reset values are
release 2.2's. What changes for integration is listed below.

======================= ==============================================================================
Item                    Change from release 2.2
======================= ==============================================================================
Outline and pins        None. The sign-off ``frozen`` check compares H3's final DEF with B0's released
                        one for pins, pin order and outline and finds no change.
Abstract                None. H3's LEF equals release 2.2's, byte for byte.
Timing models           New Liberty views at SS, TT and FF from H3.
Hand-off SDC            New files from H3, with release 2.2's budgets and modes.
Function                No hit update is dropped at the sustained rates with the table full. Which
                        memory a new region takes, which the ports do not show, follows the new rank,
                        and with the table full a region can open again while the other port still
                        hits it (Parsnip-PFE Interface, sections 3.1 and 3.4).
Scan                    16 chains of 1,113 or 1,114 flops, stitched by H3's placement. The scan
                        patterns of release 2.2 do not apply.
======================= ==============================================================================

The worst slacks that the sign-off command reads on its own extraction are
listed below, from run G4 for release 2.2 and run G5 for release 2.3.

===== ====== ================ ================ =============== ===============
Mode  Corner Setup, 2.2 (ps)  Setup, 2.3 (ps)  Hold, 2.2 (ps)  Hold, 2.3 (ps)
===== ====== ================ ================ =============== ===============
func  SS     +30.6            +58.7            +28.8           +27.0
func  TT     +206.2           +195.5           +17.0           +16.1
func  FF     +251.7           +258.5           +11.2           +10.2
shift SS     +139.0           +160.7           +28.8           +27.0
shift TT     +386.3           +399.8           +17.0           +16.1
shift FF     +521.8           +527.5           +11.2           +10.2
===== ====== ================ ================ =============== ===============

The paths from ``scan_en`` have a hold slack of +161.5 ps at SS, +108.4 ps at
TT and +80.5 ps at FF, and a setup slack of +2,554.1 ps at SS against the
budget of 5 ns, read on G5's extraction one corner a session.

16. Status
==========

A0 is signed off. Run F6 gave SIGNOFF PASS with every own check passed, and
its release run F7, ``make signoff`` with ``--release`` on a clean checkout,
rebuilt the same layout byte for byte and gave ``SIGNOFF PASS pfe-a0: 32
passed; not applicable: antenna, levels``, with the record, the kept views and
the frozen pins compared and every own check passed.

B0 is signed off on layout B6 by run F8, which gave ``SIGNOFF PASS pfe-b0: 31
passed; not applicable: antenna, levels, record`` and wrote B0's record. Its
``frozen`` check found 0 changes of logic, pins and pin order against A0's
final DEF. B0's own checks ran on B6 apart from F8 and all passed: scan shift,
four-state reset of RTL and layout netlist, utilization, SLVT share, insertion
delay and idle power, and then the views and hand-off SDC checks on the views
built from B6. B0's release run F9 then gave ``SIGNOFF PASS pfe-b0: 32
passed; not applicable: antenna, levels``, with F8's record compared.
The release and its open items are given in Parsnip-PFE Release 1.0, sections
4 and 5.

C0 is signed off on layout C9. Its release run F16, ``make signoff`` with
``--release`` on a clean checkout, gave ``SIGNOFF PASS pfe-c0: 32 passed; not
applicable: antenna, levels``, with the ``frozen`` check against B0's pins,
pin order and outline, the record of run G3 and the kept views compared, and
every own check passed. Its open items are given in Parsnip-PFE Releases,
section 7.5.

Release 2.1, the metal-only stepping C1, was not made. Its change does not fit
in metal, and its layout misses setup (Parsnip-PFE Releases, section 8).

C0 of release 2.2 is signed off on layout H2 by run G4, which gave ``SIGNOFF
PASS pfe-c0: 31 passed; not applicable: antenna, levels, record``, with every
own check passed, and wrote its record. Its release run F18, ``make signoff``
with ``--release`` on a clean checkout, rebuilt H2 byte for byte and gave
``SIGNOFF PASS pfe-c0: 32 passed; not applicable: antenna, levels``, with the
record of G4, the kept views and the frozen pins compared and every own check
passed (Parsnip-PFE Releases, section 9).

C0 of release 2.3 is laid out as H3. Its record run G5 wrote the record and
passed every check but two: ``rebuilt``, since the kept views were still H2's,
and ``mutants``, at 25 of 30 (83.3%), which the strengthened run ``meetings``
brought to 26 of 30. Its release run F19, ``make signoff`` with ``--release``
on a clean checkout, rebuilt H3 byte for byte and gave ``SIGNOFF PASS pfe-c0:
32 passed; not applicable: antenna, levels``, with the record of G5, the kept
views and the frozen pins compared and every own check passed (Parsnip-PFE
Releases, section 10). Its views are the hand-off.

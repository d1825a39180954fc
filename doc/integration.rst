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
the snoop filter and keeps the pins of the other three edges. Every figure in
these notes names the run that produced it, and the runs are listed in the
table of implementation runs (runs/index.rst). The A0 figures are those of run
F5, the last whole sign-off run of A0. The B0 figures will come from B0's own
runs, and the tables leave them out until then.

2. Outline and core
===================

The outline is a rectangle of about 2:1, long side east-west. The core keeps
a margin of 2.16 um inside the die on every side. The sizes of each stepping
are given below.

======== ======================= ======================= ============= ==============
Stepping Die (um)                Core (um)               Utilization   Run
======== ======================= ======================= ============= ==============
A0       368.334 x 179.280       364.01 x 174.96         57.90% routed F5
B0       From B0's runs          From B0's runs          About 64%     B0's runs
======== ======================= ======================= ============= ==============

Signals route on M1 to M7, and M8 and M9 carry only power. No pin, wire or cell
of the block lies outside its outline, so the snoop filter abuts the east edge
directly. The LEF abstract of each stepping gives the same size as its DEF.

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
ascending order. No north or south pin lies in the east strip of 4% of the
width, so B0 keeps every pin of A0 at the same position, on the same layer and
in the same order. The groups lie along each edge in the order below.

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

The table below gives each signal pin of A0 with its edge, layer and position,
measured at the pin's centre from the south-west corner of the die, along the
edge (north for the west edge, east for the north and south edges). It is
generated from the final DEF of run F5 by ``make pin-table``
(scripts/pin_table.py). B0's table will be generated from B0's final DEF in the
same way.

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
``clk_cfg`` 400 MHz (2.5 ns),      South edge, beside the       Small tree of its own, no insertion target
            asynchronous to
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

The insertion delays of ``clk_llc`` in A0 are listed below. The latest and
earliest arrivals at the register and macro clock pins come from the project's
insertion delay check in run F5, the same in both modes. The mean arrival at
the registers is the one that the port budgets count from (section 5.1). It is
given as the hand-off SDC of each mode and corner states it, written by ``make
views`` from F5's layout on the router's extraction.

======== ====== ============ ============== ================ ================ ==========
Stepping Corner Latest (ps)  Earliest (ps)  Mean, func (ps)  Mean, shift (ps) Run
======== ====== ============ ============== ================ ================ ==========
A0       SS     345.4        213.5          283.3            286.0            F5
A0       TT     Not checked  Not checked    217.3            220.2            F5
A0       FF     218.2        137.8          182.3            185.2            F5
B0       All    From B0's    From B0's runs From B0's runs   From B0's runs   B0's runs
                runs
======== ====== ============ ============== ================ ================ ==========

The mean arrival of ``clk_cfg`` at its registers is 128.8 ps at SS and 79.8 ps
at FF in the functional mode, from the same SDC files. The sign-off command
reads a mean ``clk_llc`` arrival of 282.0 ps at SS on its own extraction in F5,
and a clock skew of 52.4 ps over the registers.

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
is held at 0 in functional mode. ``rst_llc_n`` and ``rst_cfg_n`` are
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
that each mode has one SDC a corner. On F5's layout, read on the final DEF and
SPEF in a plain OpenROAD session, it gives the same slacks as the project's
constraints, as listed below (``make check-views-sdc``).

========= ======= ================ ================ ================ ================ ==================
Mode      Corner  Setup, project   Setup, hand-off  Hold, project    Hold, hand-off   Largest port
                  (ps)             (ps)             (ps)             (ps)             difference (ps)
========= ======= ================ ================ ================ ================ ==================
func      SS      +51.334          +51.334          +26.869          +26.869          0.0002
func      FF      +276.943         +276.943         +10.506          +10.506          0.0003
shift     SS      +626.320         +626.320         +42.331          +42.331          0.0005
shift     FF      +763.598         +763.598         +17.426          +17.426          0.0001
========= ======= ================ ================ ================ ================ ==================

The check compares the worst setup and hold slacks, the slack at every port
that a path starts or ends at, and the five worst port paths of each kind. No
port differs by more than 0.0005 ps, the rounding of the arrivals written. The
worst port paths of the functional mode at SS are listed below with both
slacks.

===== =================== ============================================= ============ =============
Check Port                Other end of the worst path                   Project (ps) Hand-off (ps)
===== =================== ============================================= ============ =============
Setup ``pf_ready``        ``clockgate$_871/ENA``                        +96.377      +96.377
Setup ``acc0_valid``      ``u_obs_input.u_clock_gate.u_icg/ENA``        +138.992     +138.992
Setup ``pf_line1[31]``    ``u_burst_queue.pf_line1[31]$_DFFE_PP_/QN``   +147.029     +147.029
Setup ``evict_valid``     ``u_obs_input.u_clock_gate.u_icg/ENA``        +150.453     +150.453
Setup ``acc1_valid``      ``u_obs_input.u_clock_gate.u_icg/ENA``        +160.688     +160.688
Hold  ``acc1_line[21]``   ``u_obs_input.obs_acc1_line[21]$_DFFE_PP_/D`` +43.277      +43.277
Hold  ``cfg_in_data[12]`` ``u_cfg_endpoint.request_tag[4]$_DFFE_PP_/D`` +43.912      +43.912
Hold  ``acc1_valid``      ``clockgate$_2604/ENA``                       +44.283      +44.283
Hold  ``cfg_in_data[11]`` ``u_cfg_endpoint.request_tag[3]$_DFFE_PP_/D`` +44.696      +44.696
Hold  ``cfg_in_data[13]`` ``u_cfg_endpoint.request_tag[5]$_DFFE_PP_/D`` +44.750      +44.750
===== =================== ============================================= ============ =============

These figures are on the kit's libraries and the router's extraction, read in
a plain OpenROAD session, so they differ from the sign-off command's own, which
reads its own extraction. The check fails on a copy of the functional SS file
with the access port budget at 350 ps in place of 360 ps
(``make check-views-sdc-bad``).

6. Resets
=========

Each clock domain has its own reset, active low. Either may be asserted
asynchronously at any time, alone or with the other, and its release is
synchronized inside the block in two stages. Both clocks must run during a
reset of either. The minimum lengths are the following.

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

8. Power
========

The power of A0 is listed below. The workload figure is the sign-off
command's, at TT on the sustained workload of the testbench. The standard-cell
figures of the workload and of idle are the project's idle power check on the
layout netlist.

=========================================== ============= ========
Figure                                      A0            Run
=========================================== ============= ========
Total at TT, sustained workload             206.72 mW     F5
Memories, sustained workload                174.27 mW     F5
Clock network, sustained workload           14.37 mW      F5
Standard cells, sustained workload          40.21 mW      F5
Standard cells, idle                        0.75 mW       F5
Idle against workload, standard cells       1.86%         F5
=========================================== ============= ========

B0's figures will come from B0's runs. The memories' figures rest on their
typical-only views and are estimates (section 11).

8.1 Bumps and feed points
-------------------------

The block has one supply pair, ``VDD`` and ``VSS``, fed at the chip's bumps, 50
um apart for each rail. Each bump is taken as points on the block's M9 straps
of its net under its 16 um pad, and the straps are dense enough that every pad
covers at least two of them. In A0 the VDD bumps lie in rows at 25, 75, 125
and 175 um from the south edge and the VSS bumps in rows at 0, 50, 100 and 150
um, in columns about 52 um apart, which gives 168 VDD and 165 VSS feed points
(signoff/pfe_a0.toml). B0's points follow from its narrower grid.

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
A0       2.19% (15.4 mV)      2.11% (14.8 mV)      F5
B0       From B0's runs       From B0's runs       B0's runs
======== ==================== ==================== ========

9. Scan
=======

Every flop is a scan flop behind a clock gate whose test enable is ``scan_en``.
Shift runs at 100 MHz on both clocks in phase, with ``scan_en`` high. The 16
chains run from ``scan_in[i]`` to ``scan_out[i]``, chain i in the i-th of 16
equal strips from the west. The ASAP7 scan flop has only an inverted output,
so each chain inverts. A chain that passes from ``clk_cfg`` flops to
``clk_llc`` flops does so through a lockup latch (``scan_lockup_*``). The
chains of A0 are listed below, from the stitch report of run F5.

======== ================== ================= ============== ========
Stepping Chains             Flops a chain     Lockup latches Run
======== ================== ================= ============== ========
A0       16, 17,352 flops   1,084 or 1,085    1, chain 6     F5
B0       From B0's runs     From B0's runs    From B0's runs B0's runs
======== ================== ================= ============== ========

A load of the longest chain takes 1,085 x 10 ns = 10.85 us. The shift
simulation of every chain passed on the layout netlist of F5.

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
``views/a0`` (later ``views/b0``), each with a first line that names its
generator. ``make views-keep`` copies them there from a new build. The sign-off
command compares them with the ones just built, with Liberty figures within
1%. The large views, GDS, netlist, DEF and SPEF, are kept by size and SHA-256
in ``views/a0/manifest.txt``. The digest of the GDS is taken with the dates of
its library and structure records set to zero, since the merge writes the date
of the run. ``make check-views`` compares the rebuilt large views with that
manifest, and the LEF's and the models' pins with the netlist's ports and the
LEF's size with the die.

11. What the timing models leave out
====================================

The timing models leave out the path exceptions that name ``-through`` or
``-to`` points, so they can be tighter than the block's own timing. This
concerns the crossings between the two clocks and the scan paths behind the
lockup latches, none of which reach a port. Their clock-to-output times include
the block's clock tree. On the layout of commit 7b9573b, for example,
``pf_valid`` follows ``clk_llc`` by 464 ps at SS and 263 ps at FF.

The memories have a typical-corner Liberty view only. The SS and FF figures of
the block therefore rest on the memories' typical timing, derated by 10% either
way, and every figure on a path through a memory is an estimate. This holds for
the setup and hold slacks of those paths, the models' arcs through them, the
memories' power and the IR drop.

12. B0 re-release
=================

For B0 the snoop filter grows into a strip of 4% of the width along the east
edge, about 14.6 um of the A0 core. The height is unchanged and the east edge
moves west by the width of the strip.

The RTL stays frozen. B0 starts from A0's scan-stitched netlist and is proved
equivalent to it. Floorplan, placement, clock tree and routing are redone, and
macros may move. North, south and west pins keep their positions, layers and
order, and a pin comparison against A0 shows no change on those three edges.
B0 signs off against A0's limits, with utilization at about 64% in place of
58%. For the chip, B0 changes the outline and the views of section 10, and
nothing else at the block's pins. Its views are built by ``make views
STEPPING=b0``, with no change to the rules.

13. Status
==========

A0's views exist and pass their checks on F5's layout. B0 is not laid out
yet, so none of its views exist. The block is not signed off, for the reason
given in the README.

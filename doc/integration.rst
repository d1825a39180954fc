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

The block is released twice. A0 ships in the original outline. B0 gives up a
strip of 4% of the width at the east edge to the snoop filter, with the same
RTL and the same pins on the other three edges.

2. Outline and edges
====================

The outline is a rectangle of about 2:1, long side east-west. The A0 core is
364.01 x 174.96 um, and the die adds 2.16 um on each side, which gives
368.33 x 179.28 um. The outline was fixed from the frozen RTL at 58%
utilization, and the LEF gives the same size.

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

Signals route on M1 to M7, and M8 and M9 carry only power. No pin, wire or cell
of the block lies outside its outline, so the snoop filter abuts the east edge
directly.

3. Pins
=======

Pins alternate between the two layers of their edge, stay clear of the supply
straps of their layer and keep 10 um from the corners. Buses keep their bits in
ascending order. No north or south pin lies in the east strip of 4% of the
width. The groups below are given in order along each edge, and the LEF gives
the position of every pin.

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

4. Port timing
==============

The port budgets are the specification's limits. They count from the mean clock
arrival at the block's registers, and every port is driven by a
``BUFx2_ASAP7_75t_R`` and loaded with 5 fF. The budgets are listed below.

====== ============ ============ =====================================================================
Mode   Input delay  Output delay Ports
====== ============ ============ =====================================================================
func   360 ps                    ``acc0_*``, ``acc1_*``, ``evict_*``
func   400 ps                    ``pf_ready``
func                400 ps       ``pf_valid``, ``pf_line0``, ``pf_line1``, ``pf_line1_valid``
func   1.25 ns                   ``cfg_in_valid``, ``cfg_in_data``, ``cfg_out_ready``
func                1.25 ns      ``cfg_in_ready``, ``cfg_out_valid``, ``cfg_out_data``
func   360 ps       400 ps       ``scan_in``, ``scan_out``, ``scan_en``
shift  5.0 ns       5.0 ns       Every port
====== ============ ============ =====================================================================

The delays given are maximum delays, and the minimum delays are 0 throughout.
The access and eviction ports have no ready, and the prefetch and configuration
ports follow the valid and ready rule of the Interface, section 2. ``scan_en``
is held at 0 in functional mode. ``rst_llc_n`` and ``rst_cfg_n`` are
asynchronous inputs, synchronized inside the block.

5. Clocks
=========

The block takes two clocks, as listed below. Both run at 100 MHz in shift mode.

=========== ====================== ============================ ===============================================
Clock       Frequency              Pin                          Inside the block
=========== ====================== ============================ ===============================================
``clk_llc`` 1.12 GHz (892.8 ps)    South edge, near the middle  Insertion delay at most 380 ps to every flop
                                   of the width                 and macro clock pin, at every corner.
                                                                Uncertainty 27 ps for setup, 8 ps for hold
``clk_cfg`` 400 MHz (2.5 ns),      South edge, beside the       Small tree of its own, about 100 ps planned,
            asynchronous to        configuration pins           no target
            ``clk_llc``
=========== ====================== ============================ ===============================================

The insertion delay target lines the block's registers up with the tag
pipelines' own. The chip's tree therefore delivers ``clk_llc`` to the pin so
that the block's registers, at most 380 ps behind the pin, are clocked with the
tag pipelines' registers. Clock gating inside the block keeps its idle
standard-cell power within 15% of its sustained-workload figure, so its clock
power falls when the slice is idle.

6. Resets
=========

Each clock domain has its own reset, active low. Either may be asserted
asynchronously at any time, alone or with the other, and its release is
synchronized inside the block. Both clocks must run during a reset of either.
The minimum lengths are the following.

============= ============================= ===================================================
Reset         Minimum length                Covers
============= ============================= ===================================================
``rst_llc_n`` 320 ``clk_llc`` cycles        The reset synchronizer, the 256-cycle clearing of
              (286 ns)                      the pattern table and the configuration handshake's
                                            round trip
``rst_cfg_n`` 8 ``clk_cfg`` cycles (20 ns)  The reset synchronizer and the configuration
                                            handshake's round trip
============= ============================= ===================================================

The Interface, section 7, gives the effect of each reset, alone and together,
and the first access that is certain to be observed after one. After
``rst_llc_n``, the pattern table is cleared for 256 cycles, during which
``STATUS`` bit 0 is high. Accesses are observed meanwhile, and their lookups
wait in the lookup queue until the clearing ends, those beyond its eight entries
being dropped and counted.

7. Configuration
================

The block is configured and read over its configuration ports by in-band
packets from the mesh stop, 32-bit words with a valid and ready handshake in
each direction. The packet format is given in the Interface, section 5, and the
registers in section 6. After reset the block is enabled, with a threshold of 2
and no burst cap.

8. Power
========

The block has one supply pair, ``VDD`` and ``VSS``, fed at the chip's bumps, 50
um apart for each rail. Each bump is taken as points on the block's M9 straps of
its net under its 16 um pad, and the straps are dense enough that every pad
covers at least two of them. The block is signed off with a static drop of at
most 3% on each rail, taking 2 mW for each pattern-table macro and 1 mW for each
accumulation macro. That drop runs from the bump points down, and the drop
above the bumps is the chip's.

9. Hand-off views
=================

Each stepping is handed over with the views below. ``make views`` builds them
from the routed database into ``build/views/a0``, with a manifest of their
hashes, and ``make check-views`` compares the LEF's and the models' pins with
the netlist's ports and the LEF's size with the die.

=============== ================================================ ===================================================
View            Corners or modes                                 Notes
=============== ================================================ ===================================================
GDS             One                                              Merged with the ASAP7 cell and macro layouts
LEF             One                                              Outline, pins with their layers, obstructions on
                                                                 M1 to M7, supply pins on M9
Liberty         SS (0.63 V, 100 C), TT (0.70 V, 25 C),           One timing model a corner, each written on its own,
                FF (0.77 V, 0 C)                                 from constraints without the ports' driving cell
Netlist         One                                              Verilog of the routed block with its scan chains
SPEF            One                                              ASAP7 has one extraction rule set, so the corners
                                                                 share their parasitics
SDC             ``func``, ``shift``                              Constraints of each mode, in ps and fF
=============== ================================================ ===================================================

The macros have a typical-corner Liberty view only, so the SS and FF models of
the block rest on their derated typical timing, and figures on paths through
the macros are estimates. The models leave out the path exceptions that name
``-through`` or ``-to`` points, so they can be tighter than the block's own
timing. Their clock-to-output times include the block's clock tree. On the
layout of commit 7b9573b, for example, ``pf_valid`` follows ``clk_llc`` by
464 ps at SS and 263 ps at FF.

10. B0 re-release
=================

For B0 the snoop filter grows into a strip of 4% of the width along the east
edge, about 13.8 um on the planned A0 outline, which gives a core of
332.2 x 170.64 um. The height is unchanged and the east edge moves west by the
width of the strip.

The RTL stays frozen. B0 starts from A0's scan-stitched netlist and is proved
equivalent to it. Floorplan, placement, clock tree and routing are redone, and
macros may move. North, south and west pins keep their positions, layers and
order, since A0 places no pin in the strip, and a pin comparison against A0
shows no change on those three edges. B0 signs off against A0's limits, with
utilization at about 64% in place of 58%. For the chip, B0 changes the outline
and the views of section 9, and nothing else at the block's pins.

11. Not yet delivered
=====================

None of the views of section 9 exists yet, for either stepping. The RTL and its
testbench are being written, and no synthesis or layout has been run. The
outline, pin positions and every figure in these notes that rests on them are
planning figures until the first synthesis fixes the outline. B0 follows A0. The
block is not signed off.

# ============================================================================
# settings.tcl
# Layout targets and settings by stage
# ============================================================================

# ============================================================================
# Floorplan
# ============================================================================

# Stepping being laid out
set stepping            [expr {[info exists ::env(STEPPING)] ? $::env(STEPPING) : "a0"}]

# Fixed die outlines in um, width and height. A0's joined the targets at RTL
# freeze; a later netlist is laid out in it and no longer sizes it. B0 gives up
# 4% of A0's width at the east edge, and its core width of 349.272 um is the
# widest on the site grid that leaves the die at most 353.60 um. C0 is a new
# base-layer stepping in B0's outline.
set die_outlines        [dict create a0 {368.334 179.280} b0 {353.592 179.280} c0 {353.592 179.280}]

# Standard cells and taps over the core that macros and hard blockages leave
# free, for the design as routed. The netlist counts with its flops swapped for
# scan flops, grown by the share that repair and the clock tree add, and with
# room for the hold buffers that every macro input takes. Five buffers an input
# left the routed A0 at 55.1%, and 2.2 at 59.1%, since a denser core takes more
# repair. Three gave 57.6%.
set core_utilization    58.0
set repair_growth       0.05
set hold_buffers        3
set hold_buffer_cell    BUFx2_ASAP7_75t_R
set core_aspect_min     1.8
set core_aspect_max     2.1
set core_aspect_aim     2.0
set core_height_min     170.0
set core_margin         2.16

# Routed utilization that each stepping is held to, as target, least and
# most, in percent. A0 is sized to 58% and may fall 2 points short. B0 holds
# A0's cells in 4% less width, which the specification puts at about 64%, and
# the cells that its own repair adds or saves move it either way, so it may lie
# 2 points to either side. C0 is held to B0's band, spare cells counted.
set utilization_targets [dict create a0 {58.0 56.0 58.0} b0 {64.0 62.0 66.0} c0 {64.0 62.0 66.0}]

# Site and row grid of the kit. The core margin and every macro position sit
# on a common multiple, so rows, tracks and macro pins stay in step.
set site_width          0.054
set row_height          0.27
set macro_grid_y        0.048
set core_height_step    2.16

# Rows keep this far from a macro's side, so its pins stay reachable
set macro_row_halo      0.54

# Gap between macro columns that stand side by side without a channel, and
# between macros stacked in a column. Their M1 to M4 obstructions reach the
# macro edge, and a closer gap breaks the M4 spacing to wide metal.
set macro_column_gap    0.216
set macro_stack_gap     0.192

# East strip that B0 gives up, as a share of the core width. B0 has given it
# up and keeps no strip of its own.
set strip_share         [expr {$stepping eq "a0" ? 0.04 : 0.0}]

# B0 is laid out from A0's finished netlist, scan chains included. The tree,
# repair and hold buffers that A0's layout added are taken out first, by the
# names that those steps give them. Synthesis buffers, scan output buffers,
# clock gates, lockup latches and ties stay. C0 starts from its own
# synthesized netlist, as A0 did.
set netlist_is_layout   [expr {$stepping eq "b0"}]
set layout_buffers      {clkbuf_* memory_clock_buffer_* rebuffer* hold* load_slew* input* output* wire*}

# Cell area in um2 that each row piece is expected to hold after global route,
# west to east: the west region, channels A to C of bank 0, the centre and
# channels C to A of bank 1. B0 shares its logic width in these proportions.
# Each figure is the piece's content in B0's first placement (run B1) plus
# what A0's clock tree and repair added to the same piece (Run F5). C0 starts
# from B0's shares.
set piece_logic         [dict create b0 {7567 1027 911 1070 2588 890 723 824} \
                                     c0 {7567 1027 911 1070 2588 890 723 824}]

# Steppings whose accumulation column has rows below it instead of a hard
# blockage. C0's added table logic grows the west region, and the 14.63 x
# 72.00 um under the column joins the west region's rows beside that logic.
set rows_below_acc      [expr {$stepping in {c0}}]

# Instance names that place a cell or macro in a region
set west_units          {obs_input acc_table acc_memory lookup_queue}
set bank_pattern        {bank_?\\?\[?([01])\\?\]?[._/]}

# Memories by role
set acc_footprint_cell  fakeregfile_64x64
set acc_trigger_cell    fakeram7_64x28
set pt_tag_cell         fakeram_256x64
set pt_footprint_cell   fakeram_256x128

# ============================================================================
# Pins
# ============================================================================

set west_pin_layers     {M4 M6}
set north_pin_layers    {M5 M7}
set south_pin_layers    {M5 M7}
set pin_step            0.384
set pin_corner_keepout  10.0

# ============================================================================
# Power grid and taps
# ============================================================================

set tap_cell            TAPCELL_ASAP7_75t_R
set tap_distance        25.0

# Strap width, pitch of one VDD and VSS pair, and offset, in um
set rail_width          0.018
set m5_strap            {0.120 5.4   1.0}
set m6_strap            {0.288 10.8  2.0}
set m7_strap            {0.544 10.8  3.0}
set m8_strap            {2.000 8.64  2.0}
set m9_strap            {1.600 8.64  2.0}

# Accumulation macros' own straps, offsets from the macro's corner. A trigger
# macro is 6 um tall and draws its current to M7 along M6 alone.
set acc_trigger_m5      {0.120 1.08  0.27}
set acc_trigger_m6      {0.288 1.35  0.27}
set acc_footprint_m5    {0.120 1.08  0.27}
set acc_footprint_m6    {0.288 2.7   0.54}
set acc_footprint_m7    {0.544 4.32  0.54}

# Via cut pitches where the default arrays break the spacing of V6 and V8
set cut_pitch_m6_m7     0.078
set cut_pitch_m8_m9     0.114

# ============================================================================
# Routing layers
# ============================================================================

set signal_layer_min    M2
set signal_layer_max    M7
set supply_layer_max    M9

# ============================================================================
# Scan
# ============================================================================

set scan_chain_count    16
set scan_chain_spread   1
set scan_flop_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}
set scan_lockup_cell    DLLx1_ASAP7_75t_R
set scan_buffer_cell    BUFx4_ASAP7_75t_R

# ============================================================================
# Spare cells
# ============================================================================

# Steppings that carry spare groups. A0 and B0 of release 1.0 have none.
set spare_steppings     {c0}

# One group holds the small gates that a metal-only fix most often needs, two
# scan flops and a tie pair, by name within the group. The kit has no
# two-input mux, so the AO22 with one of the inverters serves as one. Every
# input is tied low by the group's own TIELO and every output is left open.
set spare_group {
  inv0  INVx1_ASAP7_75t_R
  inv1  INVx1_ASAP7_75t_R
  buf   BUFx2_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  ao22  AO22x1_ASAP7_75t_R
  xor2  XOR2x1_ASAP7_75t_R
  flop0 SDFHx1_ASAP7_75t_R
  flop1 SDFHx1_ASAP7_75t_R
  tiehi TIEHIx1_ASAP7_75t_R
  tielo TIELOx1_ASAP7_75t_R
}
set spare_prefix        spare_

# Every point of the rows must lie within spare_reach um of a group's middle.
# Groups are chosen to cover the rows within spare_aim, which leaves room for
# the cells of a group to spread over several rows around its place.
set spare_reach         25.0
set spare_aim           21.0
set spare_sample_step   4.0
set spare_sample_rows   4
set spare_candidate_step 8.0
set spare_candidate_rows 16

# ============================================================================
# Placement
# ============================================================================

# Target density of global placement, some 4 points over the density that the
# rows reach at placement, 58.5% in A0 and 66.2% in B0
set place_density       [dict get {a0 0.62 b0 0.70 c0 0.70} $stepping]
set place_seed          1

# ============================================================================
# Corners
# ============================================================================

# Setup closes at SS and hold at SS and FF, so every stage from the clock tree
# on times both corners in one session.
set corners             {slow fast}

# ============================================================================
# Clock tree
# ============================================================================

# The tree is priced on M5 wire, the layer the trunks take. At a slew aim of
# 55 ps the builder chose BUFx4f for most of the tree, and the routed A0 had
# 406 ps of insertion at SS against the limit of 380 ps. At 40 ps each level
# takes stronger cells and sharper edges, and the same placement came to 345 ps.
# C0's run C7 took BUFx4f for the first level under the root and for the
# trunk above the gate of bank 1, and came to 391.7 ps at the tree step and
# 432.5 ps routed. Without BUFx4f the same placement came to 362.0 ps at the
# tree step, so the tree starts at BUFx6f.
set cts_buffers         {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set cts_root_buffer     BUFx16f_ASAP7_75t_SL
set cts_wire_layer      M5
set cts_max_slew        40.0
set cts_max_skew        30.0
set cts_cluster_size    24
set cts_cluster_span    40.0

# Clock gates placed at the middle of their loads, kept this far inside the
# edges of their region
set gate_region_margin  6.0
set tree_gate_cell      ICGx4_ASAP7_75t_R

# A memory clock buffer takes a register net only where it lies this much
# nearer, in um, than any net into leaf clock gates. An accumulation memory
# loads its buffer with two clock pins of 25 fF, which a BUFx6f drove with a
# 94 ps edge and 59 ps of delay.
set memory_clock_reach  40.0
set memory_clock_buffer BUFx12f_ASAP7_75t_SL

# Setup and hold margins of repair after the tree, in ps. The fakeram inputs
# need about 50 ps of hold delay at every corner, which the delay cells give
# with fewer cells than buffers.
set setup_margin        5.0
set hold_margin         10.0
set hold_delay_cells    {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ============================================================================
# Global route
# ============================================================================

# Share of each layer's tracks that the global router leaves for pin access
# and detours in detailed routing. Over the macro columns M6 is the only
# east-west layer, and its wires there are straight runs with no pins to
# reach, so it keeps most of its tracks. At 0.20 it overflowed by 15,413
# tracks over bank 0. At 0.10 the route ends 15 tracks over, 3 of them on M6.
set route_layer_adjustment {
  M2 0.30
  M3 0.25
  M4 0.25
  M5 0.20
  M6 0.10
  M7 0.20
}

# ============================================================================
# Detailed route
# ============================================================================

set route_iterations    64
set route_time_limit    3600

# Decap cells by stepping, widest first, placed before detailed routing so
# that the router sees them. Each gap between cells keeps decap_reserve um
# free for the buffers that repair after routing adds, and for fill.
set decap_cells         [dict create c0 {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R
                                         DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R}]
set decap_reserve       1.08

# ============================================================================
# Repair on the routed design
# ============================================================================

# Setup and hold margins on extracted wires, in ps. This session times both
# corners at once and sign-off one at a time, and on the routed A0 they read
# one input's hold 3 ps apart.
set eco_setup_margin    5.0
set eco_hold_margin     8.0

# Slew and load repair on extracted wires, by stepping. B0's denser bank 0
# routes some scan enable and data nets long enough to break the slew limit
# after detailed routing, which A0's layout does not do.
set eco_repair_design   [dict create a0 0 b0 1 c0 1]

# Share of each slew limit, in percent, that this repair keeps in hand. With
# none, sign-off still found one pin of B0 over the limit after two rounds
# (0.3245 ns against 0.32), which the repair's own extraction had passed.
set eco_slew_margin     10.0

# Insertion delay that the routed repair aims at on the rising edge of
# clk_llc, in ps, by stepping, against the specification's 380 ps. Clock
# buffers and gates on a branch that ends later are swapped to their SLVT
# twins, which have the same layout, so no wire changes. C0's run C5 ended at
# 380.5 ps on one flop of bank 1 behind a leaf gate in LVT.
set eco_insertion_aim   [dict create c0 374.0]

# Repair rounds on the routed design, by stepping. In B0 the first round's
# buffers were rerouted around the accumulation column, and three pins broke
# the slew limit again (a 192 um detour for 32 um).
set eco_rounds          [dict create a0 1 b0 2 c0 2]

# ============================================================================
# Finish
# ============================================================================

# One filler set for each threshold flavour, so each gap is filled in the
# flavour of its neighbours
set fill_cells          {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}

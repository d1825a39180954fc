..
   ==========================================================================
   a0_closure.rst
   A0 closure on the second RTL freeze, runs F6 and F7
   ==========================================================================

==========================
A0 Closure, Runs F6 and F7
==========================

1. Cause
========

Run F5 gave SIGNOFF PASS, but the own four-state reset simulation of the
layout netlist left ``pf_valid`` and ``pf_line1_valid`` unknown in 346 of 749
checks. The power-up sweep's row counter had no known start, and the RTL run
stayed known only because an unknown ``if`` condition takes the ``else``
branch in simulation (Design Review, finding C8). Commit ecc6c97 holds the
counter at row 0 while the synchronized reset is asserted and sweeps the 256
rows after the release. It is the second RTL freeze.

The resynthesized netlist is 33 um2 larger (81,244 cells against 81,115), and
the floorplan sized by area alone gave a die of 368.658 um, over the die-area
goal of 66,035 um2. A0 is now laid out in the fixed outline of the first
freeze, 368.334 x 179.280 um (commit 567b259).

2. Run F6
=========

Run F6 is ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` on a clean
checkout of commit 4a827c8, with ``build/`` empty and no ``HOME``, beside the
lock. It took 83 minutes. Its final DEF and netlist are byte for byte those of
the layout built on the freeze beforehand.

The sign-off command's verdict line:

.. code-block:: text

   SIGNOFF PASS pfe-a0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   N/A   record       21 figures were written to runs/signoff.csv, not compared

The own checks all passed (``checks: all passed``): scan shift on 16 chains of
1,084 or 1,085 flops, four-state reset of the RTL and of the layout netlist
(``pf_valid``, ``pf_line1_valid``, ``cfg_in_ready`` and ``cfg_out_valid`` known
for 400 idle cycles and 348 cycles of first traffic), utilization 58.00%, SLVT
18.98%, insertion delay 339.6 ps at SS and 222.9 ps at FF in both modes, idle
power 1.64% of the workload's, and the hand-off views. The record moved by more
than 2% (the bench's idle and workload windows start after the clearing now),
so F6 wrote ``runs/signoff.csv``, committed as written.

The table lists F6's main figures beside F5's.

=============================== ============== ==============
Figure                          F5             F6
=============================== ============== ==============
Setup at SS, func               +63.2 ps       +58.9 ps
Setup at SS, shift              +100.0 ps      +163.1 ps
Hold at SS                      +26.8 ps       +25.8 ps
Hold at FF                      +10.0 ps       +10.7 ps
Global route overflow           13             17
Router and DRC violations       0 and 0        0 and 0
Utilization, routed             57.90%         58.00%
Cell area                       15,097 um2     15,125 um2
IR drop VDD, VSS                2.19%, 2.11%   2.20%, 2.07%
Clock skew, port skew           52.4, 14.1 ps  45.7, 16.2 ps
Power at the workload           206.7 mW       206.2 mW
=============================== ============== ==============

3. Run F7
=========

Run F7 is ``make signoff SIGNOFF_JOBS=8 STEPPINGS=a0 SIGNOFF_FLAGS=--release``
on a clean checkout of commit a7fe96b, with ``build/`` empty and no ``HOME``,
beside the lock, and signoff/pending empty. It is the release run of A0 and
the run that compares F6's record. It took 75 minutes, ``make`` exited 0, and
its final DEF is byte for byte F6's, so every figure of F6 stands.

The sign-off command's lines of the checks that F6 could not judge, and its
verdict:

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 2 s
   PASS  frozen       3 of 3 items passed, 561 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS pfe-a0: 32 passed; not applicable: antenna, levels

The own checks ended with ``checks: all passed``, now with the hand-off views
against their manifest (``6 large views equal to views/a0/manifest.txt in size
and digest``) and the stand-alone SDC against the project's constraints
(``the hand-off SDC gives the project's slacks within 0.01 ps (4 modes and
corners)``). A first start of F7 at 06:24 stopped when the disk filled, and
was started again from the same commit.

4. Worst paths
==============

The excerpts below come from F6's sign-off slack reports
(``build/signoff/timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), which list
the five worst paths of each path group.

4.1 Setup at SS, func
---------------------

All five lie in the accumulation table's allocation, the one-cycle search,
hit and allocation loop that the requirements name as the known risk.

===== ================================================ ================================================ ======================================
Slack Start                                            End                                              Stage and limit
===== ================================================ ================================================ ======================================
+58.9 ``u_search.pending_a_location[7]``               trigger macro 0, ``addr_in[4]``                  Stage 2, allocation write of the
                                                                                                        trigger row: 24 gates of row select,
                                                                                                        then a 48 ps hold buffer that the
                                                                                                        macro's address hold needs
+62.8 ``u_search.pending_a_location[3]``               ``u_retire.g_macro[1].free_entries[4]``          Stage 2, free count: a chain of full
                                                                                                        adders and majority gates
+63.5 ``u_search.pending_a_location[7]``               trigger macro 0, ``addr_in[2]``                  As the first
+65.7 ``u_search.pending_a_valid``                     bank 1 footprint macro 5, ``ce_in``              Stage 3, bank read enable, across the
                                                                                                        die from the west region to bank 1
+65.9 ``u_retire.g_macro[2].victim[10]``               ``u_alloc.slot_a_row[0]``                        Stage 1, replacement row of a
                                                                                                        retirement victim
===== ================================================ ================================================ ======================================

Next for more margin: the trigger macros' clock could arrive later by a buffer
on their own leaf, which takes the hold buffers off their address inputs and
gives the first and third paths about 40 ps; the free count could use a
carry-save form.

4.2 Setup at SS, shift
----------------------

The clk_llc paths have over 4.6 ns in shift mode. The five worst are the
configuration crossing, which a set_max_delay of one clk_llc period bounds.

====== ================================================ ================================================ ======================================
Slack  Start                                            End                                              Stage and limit
====== ================================================ ================================================ ======================================
+163.1 ``u_cfg_endpoint.request_address[2]``            ``u_reg_block.response_data[9]``                 Register read: address decode and the
                                                                                                         28-way read mux in one clk_llc period
+181.9 ``u_cfg_endpoint.request_address[2]``            ``u_reg_block.response_data[8]``                 As above
+189.5 ``u_cfg_endpoint.request_address[2]``            ``u_reg_block.response_data[7]``                 As above
+208.8 ``u_cfg_endpoint.request_address[2]``            ``u_reg_block.response_data[10]``                As above
+235.0 ``u_cfg_endpoint.request_address[2]``            ``u_reg_block.counter[2][10]``                   Clearing write of a counter
====== ================================================ ================================================ ======================================

Next for more margin: keep the read mux and the response registers beside
the configuration endpoint. In F6 the endpoint's cells stand at the south edge
(mean y 34 um), while the register block's cells spread from y 40 to 174 um
over the centre (from F6's final DEF).

4.3 Hold at FF
--------------

All five are scan stitches, a flop's QN straight into the next flop's SI, which
are timed in both modes. They sit at the flow's hold margin.

===== ================================================ ================================================ ======================================
Slack Start                                            End                                              Stage and limit
===== ================================================ ================================================ ======================================
+10.7 ``arbiter[1].slot_state[5]``                     ``arbiter[1].slot_state[2]`` (SI)                Scan stitch, the hold margin of repair
+10.9 ``u_retire.g_macro[2].victim_position[5]``       ``u_alloc.slot_a_row[5]`` (SI)                   As above
+11.0 ``u_retire.g_macro[0].victim_valid``             ``u_retire.g_macro[0].victim[9]`` (SI)           As above
+12.5 ``u_retire.fifo_read[2]``                        ``u_retire.fifo_read[3]`` (SI)                   As above
+12.6 ``bank[1].tag[3].read_row[32]``                  ``bank[1].tag[3].read_row[34]`` (SI)             As above
===== ================================================ ================================================ ======================================

Next for more margin: a larger hold margin on scan stitches alone, where a
buffer costs no functional path. Utilization stands at the 58% target, so the
buffers would have to come out of repair elsewhere.

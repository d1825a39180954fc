..
   ==========================================================================
   release.rst
   Release 1.0 of Parsnip-PFE, steppings A0 and B0
   ==========================================================================

=========================
Parsnip-PFE Release 1.0
=========================

1. Release
==========

Release 1.0 hands the footprint prefetch engine ``pfe`` over to chip
integration in two steppings of one RTL. A0 has the original outline of
368.334 x 179.280 um. B0 is 353.592 x 179.280 um, gives the east strip to the
snoop filter and keeps A0's logic and its west, north and south pins. The
release is the commit that carries this file. Its RTL is that of the second
freeze, commit ecc6c97, the last commit that changed ``rtl/``. The
integration of the block is described in Parsnip-PFE Integration Notes.

The views of each stepping are built from the layout that its sign-off run
judged. A0's come from the layout of run F6 and B0's from layout B4, which is
laid out from A0's final netlist with the flow of commit ba80d82.

2. Views
========

The small views are kept as generated files in ``views/a0`` and ``views/b0``.
Their SHA-256 digests, as ``sha256sum`` gives them on the files of this
commit, are listed below.

===================== ================================================================ ================================================================
File                  A0 (F6)                                                          B0 (B4)
===================== ================================================================ ================================================================
``pfe.lef``           7e770e720c30d54a409a92982c1b87a75e393812c6697959006107869ee1dae6 c5362204bc5f53007cf56b2973a660ff895ec60ea59dc90ffe3c5b816f53d9f9
``pfe_ss.lib``        d0ba220db2176e6ced2f695f05423054b3281c5fca6bedc70d4332f4ce04c8a9 f0595d46d77e689bee546b0298312756ebfd3bed16f9dd4edafcb052ed4e9981
``pfe_tt.lib``        c34deee9bccd7b72dd383b83182648874e9e9e12afd7fb78e6724fe76a338194 b95167386a761fa62b6a72dca95c2f1c26884f7b8c4c78fa98a8fcb4db17b20d
``pfe_ff.lib``        e259561d277f3caffe64314e92731c110dbbfb32f3f4296f0614f0773e7611c4 2f0d294dbcceb736897f76c64391392ce36f7b96e3989048d9c51e3fb3f73415
``pfe_func_ss.sdc``   fa4068ab72629721fb827c071de60a74cacd0622ddc3697d7f236bb417dcc8c4 08acea0f337727402b2eb3ae261a8a46e0e3edd3af7ab2d1ffd7c138e823a325
``pfe_func_tt.sdc``   70b21706555c20ef4896822ad23fa18cfb94e719a767892e529c1b07e578a4d7 58f2e8e0fb42c9e80b454e504b6277a7e2e9b3e484f18bcba53c12f848d00d2a
``pfe_func_ff.sdc``   d53934f1367d4bffc997239681b8eb08ab255319fa57912aa06ce8f2685956e1 9040bac9830124fd7c6c30b3d0a657a42bb2db6f26945b33bdfbd6b58b558793
``pfe_shift_ss.sdc``  eddde40a46717ecaeca365938d961fbef8043bbce978da4ee7725453cdd4e803 5b76f2330b2ca7efcad0002ec2b3c4a71aee9742bdd8761c978a1a67fd77af3e
``pfe_shift_tt.sdc``  c66bf8f8b1db535d10c9872e31364fe7566f92dabeaafa99ebd6e9dfeb35e037 18f1cd6c2ce0394aefb881f88fc0b10b0acb0ed37edf09bb15fa6bf8503aacf6
``pfe_shift_ff.sdc``  38f5a5c9d13612583b093be6eb460e1023a0d1dc8d6919f0ca6cdd62f67ea8c7 ad6a44efb72a344ea70c94b40c7d2af7e13c19bbbf09cafd7adf729a383f5f61
``manifest.txt``      cd2551182f74314c29f36385841fd60406a2efd289d2a09e1ce59b34c72ca3ae d85636b773ad427e53937177361c7febb65715dfa6baea85c76c025a8a8a77e6
===================== ================================================================ ================================================================

The large views are not committed. Each stepping's ``manifest.txt`` holds
their SHA-256 and size, as listed below. The GDS digest is taken with the
dates of its library and structure records set to zero, since the merge writes
the date of the run. The three SPEF files of a stepping are one extraction
and share a digest.

======== ============== ================================================================ ===========
Stepping View           SHA-256                                                          Bytes
======== ============== ================================================================ ===========
A0       ``pfe.gds``    b56358035fa53cbe3e8e5ebcfb377e05d9e670c4da56d040d406cf1e94a844fe 178,771,400
A0       ``pfe.v``      68a8470c126f8fe73ab256e7bb449db16900825246559f59d72647123cd39252 13,318,869
A0       ``pfe.def``    0d159973c18522151e4bbcbc0dd0439f31c2bdb82383e06018ac7dae00b4adcb 162,154,852
A0       ``pfe_*.spef`` d54a20137072c3260ed87d70ef8c14b20759700a1698fe68db19cb4d00b96695 99,174,816
B0       ``pfe.gds``    f164895e7521c670e888cb61c4d348326866bc7989e4676fe1f61f35d9f3e131 190,706,082
B0       ``pfe.v``      885d7a85cb2071a2dc479ace9e31c1f0223f79c3a08bf5974827a9f1c494b93f 13,607,730
B0       ``pfe.def``    11fdccb0c7407ac71fbd1c4304db83757ae2f3320a7f3de5255de68e718668cf 167,030,282
B0       ``pfe_*.spef`` 4a32bc554095cdf994fd9d75a036ae0fa0b8624b76ae28366a198c480a9d4c41 104,831,987
======== ============== ================================================================ ===========

A0's DEF has the digest that F6's sign-off report gives for the final DEF it
judged. B0's DEF is the final DEF of layout B4.

3. Rebuilding the views
=======================

Every view is rebuilt from a clean checkout with the installed tools. B0 is
laid out from A0's final netlist and pin stage, so A0 is built first. The make
targets below are run from the root of the checkout.

====================================== ==============================================================
Target                                 Result
====================================== ==============================================================
``make synth``                         Synthesized netlist of the RTL in ``build/synth``
``make STEPPING=a0 gds views``         A0's layout to GDS in ``build/pnr/a0``, and its views in
                                       ``build/views/a0``
``make STEPPING=b0 gds views``         B0's layout from A0's final netlist in ``build/pnr/b0``, and
                                       its views in ``build/views/b0``
``make STEPPING=... check-views``      The large views against the kept manifest, and the pins of
                                       the LEF and models against the netlist
``make STEPPING=... check-views-sdc``  The hand-off SDC against the project's constraints
``make STEPPING=... views-keep``       The small views and the manifest copied into
                                       ``views/STEPPING``
``make pin-table``                     The pin table of the integration notes, from A0's final DEF
``make signoff``                       All of the above for both steppings, each stepping's sign-off
                                       run and the project's own checks
====================================== ==============================================================

The layout stages run on 4 threads, and detailed routing and the repair after
it on 8. The tools and their versions are those of tools/README.rst. In F6 the
final DEF and netlist rebuilt from a clean checkout were byte for byte those
of the layout built beforehand on the same RTL freeze.

4. Sign-off runs
================

The sign-off runs of the release are listed below with the verdict line of
the sign-off command. Each stepping is judged by ``signoff run
signoff/pfe.toml -D stepping=STEPPING`` against the same limits file, and
then by the project's own checks (``make checks``).

===== ======== ============================== ======================================================================
Run   Stepping What was run                   Verdict
===== ======== ============================== ======================================================================
F6    A0       ``make signoff`` with          ``SIGNOFF PASS pfe-a0: 29 passed; not applicable: frozen, antenna,
               ``--record`` on a clean        rebuilt, levels, record``. Own checks: all passed
               checkout of commit 4a827c8
F7    A0       ``make signoff`` in a          Not finished
               checkout of commit a7fe96b
S1    B0       Sign-off run with ``--record`` No verdict line. ``FAIL electrical``: slew over 0.32 ns at 3 pins
               on layout B4                   at SS and 2 at TT in both modes, worst ``load_slew29312/A`` 0.5285 ns
                                              at SS. Stopped for want of memory after 40 minutes, with rtl, macros,
                                              routing, ir, drc, gatesim, mutants, exceptions, constrained, clocks,
                                              sdc, goals, faults and record not reported
S2    B0       Sign-off run on B0             Not yet run
===== ======== ============================== ======================================================================

F7 lays out and signs off A0 and then B0. Its B0 is built without the slew
and load repair of commit ba80d82, so it is not layout B4, and only its A0
verdict counts for this release. Apart from ``electrical``, every check that
S1 reported passed, the ``frozen`` pin and logic comparison with A0's final
DEF among them. B0 is not signed off, and its views come from a layout that
exceeds the slew limit at 3 pins.

5. Known limits
===============

The limits below hold for this release. None of them is a waiver of a
sign-off check, and each is stated where its figure is given.

================================ ==================================================================================
Limit                            Effect
================================ ==================================================================================
Typical-only memory views        The SRAM macros have a typical-corner Liberty view only, derated by 10% at SS
                                 and FF. Every slack on a path through a memory, the models' arcs through them,
                                 the memories' power and the IR drop are estimates.
Memory abstracts                 The memories are abstracts in the GDS, so DRC and LVS take them as their LEF pins.
                                 ASAP7 has no LVS deck, so LVS traces the metal and vias to the cells' pins and
                                 extracts no device. The DRC deck ran on 134 of the die's 666 windows in F6.
Utilization rounding             A0's utilization check reads 58.004% against a band of 56% to 58% and passes at
                                 the 0.01% that it prints (58.00%).
B0 slew                          S1 found 3 pins over the slew limit of 0.32 ns at SS and 2 at TT in layout B4.
                                 B0 has no complete sign-off run.
B0 margins                       On the router's extraction B0's worst setup slack at SS is +12.4 ps and its
                                 worst hold slack at FF +8.6 ps, against +52.8 ps and +10.9 ps in A0. Its latest
                                 ``clk_llc`` insertion at SS is 372.3 ps against the limit of 380 ps (A0 339.6 ps).
                                 The router's report of B4 gives the falling edge at up to 384.7 ps, and the
                                 insertion check reads the rising edge only.
One clean run of both steppings  A0 is signed off by F6 on commit 4a827c8, which laid out A0 only. B0 is judged by
                                 S1 on layout B4, built in a working checkout with the flow of commit
                                 ba80d82, not by ``make signoff`` from a clean checkout. No single ``make signoff``
                                 on one commit has yet passed for both steppings.
Kept views                       The sign-off command's ``rebuilt`` check, which compares the kept small views with
                                 a rebuild, did not run in F6 or S1, whose configurations did not yet list them.
                                 ``make check-views`` and ``make check-views-sdc`` were run on both steppings' views
                                 after F6 and B4, not within a sign-off run.
Release bars                     No sign-off run with ``--release`` has been made, so the release bars have not
                                 been applied.
Continuous integration           CI runs the sign-off command's lock, design, bench, mutant and coverage checks,
                                 the layout of A0 and B0 through detailed routing and finish, the placement, macro,
                                 grid, routing and slack checks of A0, the early run, the floorplan checks, the
                                 equivalence proofs and B0's pin comparison. It runs no DRC deck, LVS, IR drop,
                                 power, electrical, clock, crossing or gate-level simulation check and none of the
                                 project's own checks, and it builds no GDS or views. Those run in ``make signoff``
                                 only. The B0 part has not yet been timed in a CI run.
Equivalence                      The proofs compare the netlists with ``scan_en`` at 0 and leave the ``scan_out``
                                 ports to the scan shift simulation. In F6, 15 of 56,144 compare points against the
                                 RTL rest on 20,000 random cycles instead of a proof.
Timing models                    The models leave out the path exceptions with ``-through`` or ``-to`` points,
                                 which concern the clock crossings and the scan lockup path only, and can be
                                 tighter than the block's own timing there.
Power activity                   The workload's activity comes from a simulation without cell delays, so glitch
                                 power is left out.
Mutants                          Four of 30 mutants survive the testbench (86.7% caught, at least 85% required).
================================ ==================================================================================

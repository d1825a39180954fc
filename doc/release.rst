..
   ==========================================================================
   release.rst
   Releases 1.0 to 2.3 of Parsnip-PFE
   ==========================================================================

=================================
Parsnip-PFE Releases 1.0 to 2.3
=================================

1. Release
==========

The releases of the footprint prefetch engine ``pfe`` are listed here.
Release 1.0 holds A0 and B0, release 1.1 the ECO steppings A0E1 and B0E1
(section 6), and release 2.0 the base-layer stepping C0 (section 7). Release
2.1, the metal-only stepping C1, was not made (section 8). Releases 2.2 and
2.3 hand over C0 laid out again (sections 9 and 10). Releases 1.0 and 1.1 are
rebuilt from commit 7727c37, the last commit of release 1.1.

Release 1.0 hands the footprint prefetch engine ``pfe`` over to chip
integration in two steppings of one RTL. A0 has the original outline of
368.334 x 179.280 um. B0 is 353.592 x 179.280 um, gives the east strip to the
snoop filter and keeps A0's logic and its west, north and south pins. Its
RTL is that of the second freeze, commit ecc6c97, the last commit that
changed ``rtl/`` before release 2.0. The
integration of the block is described in Parsnip-PFE Integration Notes.

The views of each stepping are built from the layout that its sign-off run
judged. A0's come from the layout of run F6, which the release run F7 rebuilt
byte for byte, and B0's from layout B6, which is laid out from A0's final
netlist with the flow of commit 2ccee4f and judged by run F8. Run F10, one
``make signoff`` of both steppings from a clean checkout of commit 3c550a0,
rebuilt both layouts and all their views byte for byte and signed both
steppings with the release bars.

2. Views
========

The small views are kept as generated files in ``views/a0`` and ``views/b0``.
Their SHA-256 digests, as ``sha256sum`` gives them on the files of this
commit, are listed below.

===================== ================================================================ ================================================================
File                  A0 (F6)                                                          B0 (B6)
===================== ================================================================ ================================================================
``pfe.lef``           7e770e720c30d54a409a92982c1b87a75e393812c6697959006107869ee1dae6 c5362204bc5f53007cf56b2973a660ff895ec60ea59dc90ffe3c5b816f53d9f9
``pfe_ss.lib``        d0ba220db2176e6ced2f695f05423054b3281c5fca6bedc70d4332f4ce04c8a9 bd90c7b240bf0ae4000c3fc2aec99675753ea50f721e91dc41bb2c36e8b8eafb
``pfe_tt.lib``        c34deee9bccd7b72dd383b83182648874e9e9e12afd7fb78e6724fe76a338194 9f544d93fd583271e0d6ff79d8362bbe0be09540bfb58e838728cf5dbe5d9c40
``pfe_ff.lib``        e259561d277f3caffe64314e92731c110dbbfb32f3f4296f0614f0773e7611c4 0217141fdf81a53cba11d66a8306b334a78575d348fad4c690d09f1b3e07e207
``pfe_func_ss.sdc``   fa4068ab72629721fb827c071de60a74cacd0622ddc3697d7f236bb417dcc8c4 cfdc58898d4528f692783e7142fa41e24d93c2e338ec15c316626f97465f949b
``pfe_func_tt.sdc``   70b21706555c20ef4896822ad23fa18cfb94e719a767892e529c1b07e578a4d7 aefb9e887003fd5d7d91c4650d70a3214d6706d6a8c20795597b6b4d01b9c563
``pfe_func_ff.sdc``   d53934f1367d4bffc997239681b8eb08ab255319fa57912aa06ce8f2685956e1 751ea666288cee44e32665346120bd903cb2da99a0d782c98a7b6c37d05d6e78
``pfe_shift_ss.sdc``  eddde40a46717ecaeca365938d961fbef8043bbce978da4ee7725453cdd4e803 7058e653fef17ab2176c198977ebfe2e23505bf753039952553466c60c19b893
``pfe_shift_tt.sdc``  c66bf8f8b1db535d10c9872e31364fe7566f92dabeaafa99ebd6e9dfeb35e037 dfda724208379c51b0a8211fbd2d408e63751c8c9be36fdfeb68ed628e109012
``pfe_shift_ff.sdc``  38f5a5c9d13612583b093be6eb460e1023a0d1dc8d6919f0ca6cdd62f67ea8c7 8ebf42c509cc96ca7428aec3cdc0eac62110576294802a05e6e4284486ba6a7d
``manifest.txt``      cd2551182f74314c29f36385841fd60406a2efd289d2a09e1ce59b34c72ca3ae b42dbad9f2945ccfbdc23454efa163b165abac2f18a894741d88db76f8b25f4e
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
B0       ``pfe.gds``    864dfc2ab5c420269ca86452a4a4764f475191c1cd9a53382a01a2e872b43e84 190,695,888
B0       ``pfe.v``      dc679fe8f6a53285ca8c65a1350d4ce05876fdff5f817072247d1ccdb4bbbc2d 13,615,002
B0       ``pfe.def``    ae0a9a49df89d7dd34da0b32599e7d87ae1f0d2f5f54f157dbfd9ccbc11efea0 167,024,277
B0       ``pfe_*.spef`` e8fe2ae8863ed6d480177981f698f6323ee75833b1b6586501ff745597aefb68 104,858,355
======== ============== ================================================================ ===========

A0's DEF has the digest that the sign-off reports of F6 and F7 give for the
final DEF they judged, and B0's DEF the digest that F8's report gives for
layout B6's final DEF.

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
``make signoff STEPPINGS="a0 b0"``     All of the above for both steppings, each stepping's sign-off
                                       run and the project's own checks
====================================== ==============================================================

The layout stages run on 4 threads, and detailed routing and the repair after
it on 8. The tools and their versions are those of tools/README.rst. In F6 the
final DEF and netlist rebuilt from a clean checkout were byte for byte those
of the layout built beforehand on the same RTL freeze, and in F7 the final DEF
rebuilt from a clean checkout of a later commit was byte for byte F6's. In
F10 the synthesized netlist, both final DEFs, the small views and both
manifests rebuilt from a clean checkout were byte for byte those listed here.

4. Sign-off runs
================

The sign-off runs of the release are listed below with the verdict line of
the sign-off command. Each stepping is judged by ``signoff run
signoff/pfe.toml -D stepping=STEPPING`` against the same limits file, and
then by the project's own checks (``make checks``).

===== ======== ================================ ====================================================================
Run   Stepping What was run                     Verdict
===== ======== ================================ ====================================================================
F6    A0       ``make signoff`` with            ``SIGNOFF PASS pfe-a0: 29 passed; not applicable: frozen, antenna,
               ``--record`` on a clean          rebuilt, levels, record``. Own checks: all passed. 83 minutes
               checkout of commit 4a827c8
F7    A0       ``make signoff SIGNOFF_JOBS=8    ``SIGNOFF PASS pfe-a0: 32 passed; not applicable: antenna,
               STEPPINGS=a0                     levels``, with rebuilt 10 of 10, record 23 of 23 and frozen 3 of 3
               SIGNOFF_FLAGS=--release`` on a   items passed. Own checks: all passed, the views manifest and
               clean checkout of commit         hand-off SDC checks among them. ``make`` exited 0. 75 minutes
               a7fe96b
F8    B0       ``signoff run -D stepping=b0     ``SIGNOFF PASS pfe-b0: 31 passed; not applicable: antenna, levels,
               -j 8 --record`` on layout B6,    record``, with frozen 3 of 3 and electrical 13 of 13 items passed.
               in the working build of commit   Own checks on B6, run apart from F8: all passed. 50 minutes
               2ccee4f
F9    B0       ``signoff run -D stepping=b0     ``SIGNOFF PASS pfe-b0: 32 passed; not applicable: antenna, levels``,
               -j 6 --release`` on layout B6,   with rebuilt 10 of 10, frozen 3 of 3 and record 23 of 23 items
               with the kept views of commit    passed. 79 minutes
               3ea1ab1
F10   A0, B0   ``make signoff SIGNOFF_JOBS=8    ``SIGNOFF PASS pfe-a0: 32 passed; not applicable: antenna,
               SIGNOFF_FLAGS=--release`` on a   levels`` and ``SIGNOFF PASS pfe-b0: 32 passed; not applicable:
               clean checkout of commit         antenna, levels``, each with rebuilt 10 of 10, frozen 3 of 3 and
               3c550a0, both steppings          record 23 of 23 items passed. Own checks of both steppings: all
                                                passed. ``make`` exited 0. 168 minutes
F13   A0, B0   ``make signoff STEPPINGS="a0     ``SIGNOFF PASS pfe-a0: 32 passed; not applicable: antenna,
               b0" SIGNOFF_JOBS=12              levels`` and ``SIGNOFF PASS pfe-b0: 32 passed; not applicable:
               SIGNOFF_FLAGS=--release          antenna, levels``, each with lock 2 of 2, rebuilt 10 of 10, frozen
               CHECKS_THREADS=4`` on a clean    3 of 3 and record 23 of 23 items passed. Own checks of both
               checkout of commit 1b2c265,      steppings: all passed. ``make`` exited 0. 99 minutes
               both steppings
===== ======== ================================ ====================================================================

F7 is A0's release run. It compared F6's record and the kept views of A0, and
applied the release bars. F8 wrote B0's record, so its own ``record`` check
was not applicable. Two earlier starts of F8 on layout B4 were stopped before
their verdict, the first when the disk filled and the second by the machine's
memory limit after its ``electrical`` check had found 3 pins of B4 over the
slew limit at SS. Layout B6 repairs them and replaces B4. F8's ``rebuilt`` check
passed on views of layout B4, both kept and built, since ``views/b0`` was
rebuilt from B6 after F8 (commit 3ea1ab1). F9 is B0's release run, which
compares F8's record and the kept views of B6 and applies the release bars.
F10 is the release run of both steppings in one ``make signoff`` from a clean
checkout, with every own check run in it (runs/release.rst). F13 repeats it
with the Makefile of release 1.1, whose ``make signoff`` signs off the ECO
steppings unless ``STEPPINGS="a0 b0"`` is given; its clean checkout lay beside
the specification's lock, so ``lock`` was judged. Both final DEFs and the
small views it rebuilt were byte for byte those listed here.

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
                                 extracts no device. The DRC deck ran on 134 of A0's 666 windows in F7 and F10,
                                 and on 130 of B0's 648 windows in F8 and F10.
Utilization rounding             A0's utilization check reads 58.004% against a band of 56% to 58% and passes at
                                 the 0.01% that it prints (58.00%), in F6, F7 and F10.
B0 margins                       B0's worst setup slack at SS is +20.3 ps and its worst hold slack at FF +8.3 ps
                                 in F8, against +58.9 ps and +10.7 ps for A0 in F6 and F7. On the router's
                                 extraction they are +12.4 ps and +8.6 ps. Its latest ``clk_llc`` insertion at SS
                                 is 372.3 ps against the limit of 380 ps (A0 339.6 ps). The router's report of B6
                                 gives the falling edge at up to 384.7 ps. The limit applies to the rising edge
                                 (Parsnip-PFE Design Plan, section 8.1), which the insertion check judges, and the
                                 check prints the falling edge beside it.
B0 slew repair                   B0 meets the slew limit through the repair stage after routing, which repairs
                                 slew and load on the extracted wires in two rounds and keeps 10% of each limit in
                                 hand (commit 2ccee4f). A0 runs none of it. Layout B4, which exceeded the limit at 3
                                 pins, is not released.
No spare cells                   Neither layout holds spare cells, so every functional change, ECO 1 included,
                                 adds or changes cells and so changes the base layers, all masks from the cell
                                 layers up.
No decap cells                   Neither layout holds a decap cell. The fill after routing is plain filler cells,
                                 since decap cells placed there can break spacing to the wires. The supply relies
                                 on the grid and on the cells' and memories' own capacitance, and the drop is
                                 analysed as a static drop only.
Continuous integration           CI runs the sign-off command's lock, design, bench, mutant and coverage checks,
                                 the layout of A0 and B0 through detailed routing and finish, the placement, macro,
                                 grid, routing and slack checks of A0, the early run, the floorplan checks, the
                                 equivalence proofs and B0's pin comparison. It runs no DRC deck, LVS, IR drop,
                                 power, electrical, clock, crossing or gate-level simulation check and none of the
                                 project's own checks, and it builds no GDS or views. Those run in ``make signoff``
                                 only. The whole CI run, B0 included, took 22 minutes on commit 01bb31b.
Equivalence                      The proofs compare the netlists with ``scan_en`` at 0 and leave the ``scan_out``
                                 ports to the scan shift simulation. In F7, F8 and F10, 15 of 56,144 compare points
                                 against the RTL rest on 20,000 random cycles instead of a proof.
Timing models                    The models leave out the path exceptions with ``-through`` or ``-to`` points,
                                 which concern the clock crossings and the scan lockup path only, and can be
                                 tighter than the block's own timing there.
Power activity                   The workload's activity comes from a simulation without cell delays, so glitch
                                 power is left out.
Mutants                          Four of 30 mutants survive the testbench (86.7% caught, at least 85% required).
================================ ==================================================================================

6. Release 1.1
==============

6.1 Change
----------

Release 1.1 is ECO 1 on both steppings of release 1.0. With ``THRESHOLD`` at
0, PC-and-offset hits no longer vote and only a full-tag hit predicts, where
release 1.0 takes a threshold of 0 as 1 (Parsnip-PFE Interface, section 3.2).
Nothing else changes at the pins or registers. A0E1 is A0's final layout of
release 1.0 with the ECO, and B0E1 is B0's. The RTL, testbench, models,
constraints and layout flow of release 1.0 are unchanged, and ``make
check-release`` compares them and each rebuilt 1.0 final DEF with the digests
of ``eco/``. The patches in ``eco/`` are applied to a copy in ``build/eco1``,
and the ECO stage ``flow/eco1.tcl`` adds one cell to each layout (Parsnip-PFE
Design Plan, section 13, and runs/eco1.rst).

6.2 Views
---------

The small views of A0E1 and B0E1 are kept in ``views/a0e1`` and
``views/b0e1``. Their LEF equals that of the 1.0 stepping apart from its first
line. Their SHA-256 digests are listed below.

===================== ================================================================ ================================================================
File                  A0E1                                                             B0E1
===================== ================================================================ ================================================================
``pfe.lef``           f90fb1ba13df877a879c9cb10a6ff00abad6ef12dbb59b6b022fe78d3305ed60 afa4410e75cfca6a3b04c63a23fb44d18a762e1f38b9ca336e999e3a75ed6442
``pfe_ss.lib``        ca6e4b1764b08da52157aca49e9f872ba1b723f37b793d9d6c750fe726cd0fe1 09e560cbfa975b32682f6e045d8605f4cb795653bd77d3e6989ad67cdba0be9f
``pfe_tt.lib``        9b12c6efad804e5f2f770c9eb55a5cacb44d51ad925a4faa31c83540a3b883e9 a0cb0b0c7bf5a06bc039e084b7fcd17ef76fbb8bef785ca602f229ccd12b8559
``pfe_ff.lib``        078eb18a59472c81cfe4c7015c5afdd287f436701c7bc2f40dca3e4c60386426 b530efeffd231f15810d28faeedb2dafe1f9fee676903bcb1a97376034381bcb
``pfe_func_ss.sdc``   aaaeb38bf062a4a54888bcfe3cb073ec0c5b7b98a9ce7ff058966c94f6201bde 9efd71d3615531d334b158577afa4f7f5a0d3b97df7b7b2061082a84c0b58e22
``pfe_func_tt.sdc``   b23910846d49cc9e8fd6b443b6af3409cbbe54fb5f145ff5e7f415c1cf98a7ca cc987dd3ca1d9a2dd5037a55c57b0f940a413fa04a01d2a5bf29178aff3a2790
``pfe_func_ff.sdc``   4f3226b402fc8dda364e079df88c29c1b0af7827350dd8e46ea62b2636aff81c acd65b4bd74225bb423b783c7ab9f3261bbac031e379eaef15931a1f4d1bc14d
``pfe_shift_ss.sdc``  77865fb45ec46574076430eb04750fa72c0e2f30a9b9daf32fcd662ba368b822 60bbbf3c1ab6c2c24ce6d4b195be0079f5577a98016ba7a7befe9d700cdd2439
``pfe_shift_tt.sdc``  725fea8af63b403804101659ae155daa235a920db5922d315d3786af55b0cdbc 0102eabbc996790f05371aa8ca1afa9d0d2104f91033d4f846cedd9576ac1a49
``pfe_shift_ff.sdc``  f014e8ef91b51d364f3d694ed7d2b9b023affce7e681e84991bb0693381bf392 8e4ff043d37bc8c027616f0376f1677b6b3bbb16e963ee8600b539b9a86cf44b
``manifest.txt``      0064f0ae97d3e16f6146bc3b3b68192b0cb22fc7891e9297d99c7aa6b63d2aed daf18a46b3ecd00185875de22d7bc74a284be04b9a48a89f2931bae3168f6331
===================== ================================================================ ================================================================

The large views are listed below from each stepping's ``manifest.txt``, as in
section 2.

======== ============== ================================================================ ===========
Stepping View           SHA-256                                                          Bytes
======== ============== ================================================================ ===========
A0E1     ``pfe.gds``    e8c17e0f7ec11fb3fcb6db4cae9af222a9861c05ecd2f485e858bfe2812cc8a8 178,780,314
A0E1     ``pfe.v``      973898dd7330082548445966e2b738378dd5aec99a1f241fdbc86f34e544264f 13,319,030
A0E1     ``pfe.def``    3c7c900ba49410973792b2bf8b8349d06014f064cf1b0972369242b28189d20a 162,161,359
A0E1     ``pfe_*.spef`` a47181bbd1266083e891e06f9959c2d6f99e0e05b131dd5647e35ede1d616f6d 99,176,343
B0E1     ``pfe.gds``    fa37b218126459c551468ee8c55b74e907dc09960a01719083395fcbeb73441c 190,701,616
B0E1     ``pfe.v``      90832656101296db3a0d4869f28ea6821beedf5d9f782550d2c0105e64a9b366 13,615,228
B0E1     ``pfe.def``    cf9f8b36cbf6fb15c10ebedd4f052fe8e168beb3085dd2f1b63d34839c98eea0 167,028,335
B0E1     ``pfe_*.spef`` 9ed588dcf2c3a4065bf627f9703527bb5293d9ca51602525608091d8a2c75e7c 104,860,958
======== ============== ================================================================ ===========

6.3 Rebuilding
--------------

Releases 1.0 and 1.1 are rebuilt from a checkout of commit 7727c37, the last
commit of release 1.1. From release 2.0 on, ``rtl/`` and ``tb/`` hold C0, and
the targets of A0, B0 and the ECO steppings stop with a message that names
that commit. At commit 7727c37, ``make signoff`` builds release 1.1 from a
clean checkout: synthesis, A0 and
B0 of release 1.0 to their final layouts, the digest check, synthesis of the
patched copy, ECO 1 on both layouts with GDS and views, the internal-rule
check of the patched copy, and the sign-off run and own checks of A0E1 and
B0E1. ``make STEPPING=a0e1 gds views`` and ``make STEPPING=b0e1 gds views``
build one stepping's layout and views once the 1.0 stepping that it starts
from is built.

6.4 Sign-off runs
-----------------

Each ECO stepping is judged by ``signoff run signoff/pfe_eco1.toml -D
stepping=STEPPING`` against the limits file of release 1.0, and by the
project's own checks.

===== ======== ================================ ====================================================================
Run   Stepping What was run                     Verdict
===== ======== ================================ ====================================================================
E1    A0E1     ``signoff run -D stepping=a0e1   ``SIGNOFF PASS pfe-a0e1: 31 passed; not applicable: antenna,
               -j 8 --record`` in the working   levels, record``, with frozen 7 of 7 and goals 10 of 10 items
               build of commit f7eb6ab          passed. Own checks: all passed. 51 minutes
E2    B0E1     ``signoff run -D stepping=b0e1   ``SIGNOFF PASS pfe-b0e1: 31 passed; not applicable: antenna,
               -j 8 --record`` in the working   levels, record``, with frozen 7 of 7 and goals 10 of 10 items
               build of commit 3881e06          passed. Own checks: all passed. 42 minutes
F12   A0E1,    ``make signoff SIGNOFF_JOBS=12   ``SIGNOFF PASS pfe-a0e1: 31 passed; not applicable: lock, antenna,
      B0E1     SIGNOFF_FLAGS=--release          levels`` and ``SIGNOFF PASS pfe-b0e1: 31 passed; not applicable:
               CHECKS_THREADS=4`` on a clean    lock, antenna, levels``, each with rebuilt 10 of 10, frozen 7 of 7,
               checkout of commit d3fbebe,      goals 10 of 10, faults 2 of 2 and record 39 of 39 items passed.
               both ECO steppings               Own checks of both steppings: all passed. ``make`` exited 0.
                                                90 minutes
F14   A0, B0   ``make synth``, ``make           Both final DEFs equal to the digests of section 2
               STEPPING=a0 finish``, ``make     (``build/pnr/a0/final.def: OK``, ``build/pnr/b0/final.def: OK``).
               STEPPING=b0 finish`` and ``make  ``make`` exited 0. 10 minutes
               check-release`` at 4 threads on
               a clean checkout of commit
               7727c37
===== ======== ================================ ====================================================================

E1 and E2 wrote the records of the ECO steppings, so their own ``record``
checks were not applicable. F12 is the release run of release 1.1: from an
empty ``build/`` and ``HOME`` it rebuilt A0 and B0 of release 1.0, whose final
DEFs had the digests of section 2, applied ECO 1, built the views of A0E1 and
B0E1 with the digests of section 6.2, and judged both with the release bars
(runs/eco1.rst, section 7). The lock of the specification was not beside that
checkout, so F12's ``lock`` check was not applicable; ``signoff run
signoff/pfe_eco1.toml -D stepping=STEPPING --only lock`` beside it on commit
d3fbebe passed for A0E1 and for B0E1. The earlier release run F11 judged
A0E1 with the 1.0 configuration and failed (runs/eco1.rst, section 6). F14
rebuilt both layouts of release 1.0 from the last commit of release 1.1, after
release 2.0 had begun to change ``rtl/``, and found them byte for byte those
that ECO 1 starts from. It ran no sign-off check, since F12 and F13 signed
off the same sources.

6.5 Known limits
----------------

The limits of section 5 hold for release 1.1 too, with the figures below.

================================ ==================================================================================
Limit                            Effect
================================ ==================================================================================
A0E1 setup margin                The new gate sits on the path from the threshold flops to the vote registers,
                                 which becomes A0E1's worst: +40.4 ps at SS in func in run E1, against +58.9 ps
                                 for A0. No repair was run.
A0E1 utilization                 The new cell takes A0E1 from 58.0045% to 58.0048%, which the utilization check
                                 prints as 58.00% and passes. A second cell of the same size would print 58.01%
                                 and fail the check's band of 56% to 58%.
Replaced generations             A generation that ends by replacement is not trained (Parsnip-PFE Design Review,
                                 C10). It is open in both releases.
Mutants                          Four of 30 mutants of the sign-off draw survive the testbench of the patched copy
                                 (86.7%, at least 85% required). Each is caught by the project's own
                                 ``make check-rules``, which sign-off does not count.
Internal rules                   ``make check-rules`` checks the patched copy only. It runs in the four-state
                                 simulator, where the bench fails run ``allocation`` on one of the four mutants
                                 that sign-off's two-state runs pass.
================================ ==================================================================================

7. Release 2.0
==============

7.1 Change
----------

Release 2.0 hands over C0, a base-layer stepping in B0's outline of 353.592 x
179.280 um with B0's west, north and south pins. It trains the generations
that end by replacement through a second row of each accumulation entry, and
its footprint write queues hold five rows (Parsnip-PFE Design Plan, section
14, and Parsnip-PFE Interface, section 3.1). A ``THRESHOLD`` of 0 acts as in
release 1.1. The layout is made from C0's own RTL with spare cells, decap
cells and scan chains stitched by its own placement (Parsnip-PFE Design Plan,
sections 7.11 to 7.16). What changes for chip integration is listed in
Parsnip-PFE Integration Notes, section 13.

7.2 Views
---------

The small views of C0 are kept in ``views/c0``, the spare map
``pfe_spares.tsv`` among them. Their SHA-256 digests are listed below.

===================== ================================================================
File                  C0 (C9)
===================== ================================================================
``pfe.lef``           687359c7440329fa612ea434f4cb7ae15732f3ffb18f540ccdc5cf5d40f74d62
``pfe_ss.lib``        967f0a2c513168046b22ce62aae381a028591841a1c3171234853293426e5a5c
``pfe_tt.lib``        d849fa6a9620e5b099eeff154ac122fb9c596e893759c14223e6f8280ee5ed4c
``pfe_ff.lib``        bb3d5f8ec08ceed02074f360137b067eac04d1831f4f4f3d48fddcae0b01a89c
``pfe_func_ss.sdc``   111d0878cd1bea4a1649dc32c5c05dd75f0c49e6383690c90aa25abdc467ae73
``pfe_func_tt.sdc``   64c3876e82689f767ec56a32bc6f591aabd76cb5b6063b89f7c09e3f8c08efd0
``pfe_func_ff.sdc``   4dbf2ad9d140e5971fd76587a3da9689d14652eda770c648fc8ed1f81b76c324
``pfe_shift_ss.sdc``  ebf3269804fbbaeb49b8fd883496b82a68f4b7b00551e5fa13f6fabe1cfb4138
``pfe_shift_tt.sdc``  ba687360cd8a2fb5f8d14ac52cbed9da617b452b6091a39bee7d10895138a969
``pfe_shift_ff.sdc``  d5d060245807220095ce68fb9b553f9022ca6105cad8b59c2478ec25f1fc288a
``pfe_spares.tsv``    341ad061e75665345b6c30e5d6bece94bbe5557da4d7af77fe0cf77140f86e71
``manifest.txt``      38a4eb4bbf8f0492ecba323016f12032a4811661f96230833be0de26ce9a0a3a
===================== ================================================================

The large views are listed below from ``manifest.txt``, as in section 2.

======== ============== ================================================================ ===========
Stepping View           SHA-256                                                          Bytes
======== ============== ================================================================ ===========
C0       ``pfe.gds``    bb3cd801be57a6d5efadfbb14838eae9cd991fe93a48bbcad706bb3e101236ba 187,068,516
C0       ``pfe.v``      484df8a9805e09e2c072339658e6dc5d17c5ba99edfe54b0fdfadf6e5835dc4e  14,069,221
C0       ``pfe.def``    a5cdca6e54529360814d2c853284c486865b9a5cf42a5967f88fa3f2c9af1183 163,945,657
C0       ``pfe_*.spef`` 7be099b6ca75cd398e69fdbd36d115e09beb0210a1ee8f4d91423811db0b6ed8 105,748,172
======== ============== ================================================================ ===========

7.3 Rebuilding
--------------

``make signoff`` builds release 2.0 from a clean checkout: synthesis, C0's
layout to GDS and its views, the internal rules and their planted bugs, and
the sign-off run, equivalence proofs and own checks of C0. ``make
STEPPING=c0 gds views`` builds the layout and views alone. The layout stages
run on 4 threads, and detailed routing and the repair after it on 8.

7.4 Sign-off runs
-----------------

C0 is judged by ``signoff run signoff/pfe.toml -D stepping=c0`` against the
limits file of release 1.0, and by the project's own checks.

The runs are listed below with the verdict line of the sign-off command.

===== ======== ================================ ====================================================================
Run   Stepping What was run                     Verdict
===== ======== ================================ ====================================================================
G3    C0       ``make signoff                   ``SIGNOFF FAIL pfe-c0 (not signed off): 30 passed; failed: rebuilt;
               SIGNOFF_FLAGS=--record`` in the  not applicable: antenna, levels, record``, the kept views being
               working build of commit ddc8afc  those of an earlier layout. Own checks: all passed. 68 minutes
F15   C0       ``make signoff SIGNOFF_JOBS=12   ``SIGNOFF PASS pfe-c0: 32 passed; not applicable: antenna,
               SIGNOFF_FLAGS=--release          levels``, with lock 2 of 2, rebuilt 11 of 11 and record 39 of 39
               CHECKS_THREADS=4`` on a clean    items passed. Own checks: all passed. ``make`` exited 2 in the
               checkout of commit 8315660       planted fault of the layout proof. 51 minutes
F16   C0       The same on a clean checkout of  ``SIGNOFF PASS pfe-c0: 32 passed; not applicable: antenna,
               commit fa8127f                   levels``, with lock 2 of 2, rebuilt 11 of 11, frozen 3 of 3, goals
                                                5 of 5, faults 2 of 2 and record 39 of 39 items passed. Own
                                                checks: all passed. ``make`` exited 0. 52 minutes
F17   C0       The same on a clean checkout of  First call: C0 rebuilt to its released final DEF, internal rules,
               commit 7bef0a2, with CI beside   proofs and own checks passed, but the sign-off process ran out of
               it, then again in the same       memory and was stopped, ``make`` exit 2. Second call, every stage
               checkout and build               up to date: ``SIGNOFF PASS pfe-c0: 32 passed; not applicable:
                                                antenna, levels``, lock 2 of 2, rebuilt 11 of 11, frozen 3 of 3,
                                                goals 5 of 5, faults 2 of 2, record 39 of 39. Own checks: all
                                                passed. ``make`` exited 0. 41 minutes
===== ======== ================================ ====================================================================

G3 wrote C0's record, so its own ``record`` check was not applicable, and
its views were kept after it. F15 and F16 rebuilt C9 and the kept views byte
for byte from empty ``build/`` and ``HOME``, beside the specification's lock.
F15's planted fault could not be made in C9's layout netlist, whose
``pf_valid`` is driven by a half buffer that the fault script did not know;
commit fa8127f mends the script (runs/c0.rst, section 7). F16 is the release
run of release 2.0.

7.5 Known limits
----------------

The limits of section 5 on memory views, abstracts, timing models, power
activity and equivalence hold for C0 too. Those of its own are listed below.

================================ ==================================================================================
Limit                            Effect
================================ ==================================================================================
Trainings                        C0 trains replaced generations, but not more generations in all: 1,212 in the
                                 workload against B0's 1,220. Replacements rise from 296 to 557, and 227 of their
                                 records are refused at the ending queue's mark of 13 (Parsnip-PFE Design Review,
                                 C10 and C11).
Sizing parameter                 64 to 96 entries from release 2.0, against 64 to 224 in the requirements, since an
                                 entry's second row needs two rows a memory (Parsnip-PFE Design Review, D6).
Setup margin                     +15.3 ps at SS in the functional mode in run G3, against B0's +20.3 ps.
Decap cells                      The kit gives the decap cells no Liberty view, so their leakage is in neither the
                                 idle-power figure nor sign-off's power.
Spare cells                      75 groups, 126.8 um2, reach every row point within 22.73 um. No metal-only ECO has
                                 been run with them.
Mutants                          Four of 30 mutants survive the testbench (86.7%). Each is caught by ``make
                                 check-rules``, which sign-off does not count.
Sustained rate                   The bench's run ``sustain``, 150,000 cycles at two accesses and one lookup a
                                 cycle, drops 1 to 4 hit updates on 6 of 12 seeds at 96 entries and 8 of 12 at 64
                                 (run K2, runs/c0_rate.rst). Release 2.2 mends it.
``scan_en``                      Held at 1 in shift and at 0 in functional mode, so its paths are timed in no
                                 mode. Release 2.2 times it in shift.
================================ ==================================================================================

8. Release 2.1, not made
========================

8.1 Change
----------

Release 2.1 was to be the stepping C1, a metal-only change of C0 on its final
layout with its spare cells. C1 lets a lone new region whose own port's offer
holds a generation take the other port's free entry, where that entry lies
outside the memories of the next two retire reads (Parsnip-PFE Design Plan,
section 15; Parsnip-PFE Interface, section 3.1). Ports, pins, register map,
reset values, lookup timing, rates, drain, the 96 entries and the 38 macros
are C0's.

8.2 Outcome
-----------

C1's RTL, ``rtl/`` with ``eco/c1/rtl.patch``, passes its bench, coverage,
mutant and fault checks and the internal rules, rule ``steer`` among them
(Parsnip-PFE Verification, section 6). Its steering removes the class of
replacement that it aims at, and the replacements fall from 557 to 468 in the
workload at the bench's seed and by 8% over seeds 1 to 3, with the trainings
unchanged (runs/c1.rst, sections 2 to 4).

The change does not fit in metal. The metal-only layout M1 uses 68 spare cells
in 11 groups, changes only M2 to M7 and V1 to V6, and routes with no violation,
but misses setup at SS by 1,172.7 ps in its sign-off run S1, and the slew limit
at 95 pins. The search result that decides the steering reaches C0's pending
flops 100 to 120 ps before the clock edge, and 29 of the 59 loads that the
steering drives need their value earlier than the patch's own gates can give it
(Parsnip-PFE Design Plan, sections 15.6 and 15.7). No base layer is changed to
make it fit, so release 2.1 is not made. C1's stage starts from release 2.0's
final layout, so it is built from commit d8774cd.

8.3 Runs
--------

The runs are listed below. Their records are in runs/c1.rst.

===== ================================================ ==================================================================
Run   What was run                                     Outcome
===== ================================================ ==================================================================
K1    ``make c1-candidates``, commit decd5fd           C0, C1 and two rejected rules at the bench's seed and seeds 1 to 3
M1    ``make STEPPING=c1 finish``, commit 32a361f      68 spare cells, 113 nets routed again, 0 violations
M2    ``make STEPPING=c1 metal-budget``, commit        Required times at the 59 steered loads in C0
      d6407dc
S1    ``signoff run signoff/pfe_c1.toml``, commit      ``SIGNOFF FAIL pfe-c1 (not signed off): 26 passed; failed: equiv,
      ce7676c                                          frozen, slack, electrical, record; not applicable: antenna,
                                                       rebuilt, levels``
N1    ``make STEPPING=c1 check-mask-note``, commit     M2 to M7 and V1 to V6 differ from C0's GDS, no other layer
      decd5fd
S2    ``make signoff-c1 SIGNOFF_FLAGS=--record``,      ``SIGNOFF OPEN pfe-c1 (not signed off): 27 passed; open: equiv,
      commit f030c8d                                   slack, electrical; not applicable: antenna, rebuilt, levels,
                                                       record``, with ``frozen`` 7 of 7 and 0 cells added, removed,
                                                       resized or moved. Wrote C1's record
F17   ``make signoff-c1 SIGNOFF_JOBS=12`` after        C0 rebuilt to its released DEF and C1 to M1's DEF byte for byte.
      ``make signoff`` on a clean checkout of commit   ``SIGNOFF OPEN pfe-c1 (not signed off): 28 passed; open: equiv,
      7bef0a2                                          slack, electrical; not applicable: antenna, rebuilt, levels``,
                                                       record compared. ``make`` exited 0. 37 minutes
===== ================================================ ==================================================================

``make signoff-c1`` rebuilds C1 on C0's final layout, which ``make signoff``
builds first, and runs its internal rules, the mask note and its sign-off.
Its sign-off lists the misses in ``signoff/pending``, so it ends open.

9. Release 2.2
==============

9.1 Change
----------

Release 2.2 hands over C0 laid out again, as layout H2, in release 2.0's
outline with its pins. Two faults of release 2.0 are mended. The accumulation
table's allocator passes over a macro whose footprint write queue is filling,
so two accesses a cycle drop no hit update (Parsnip-PFE Design Plan, section
5.2, and Parsnip-PFE Interface, section 3.4). The shift constraints time
``scan_en`` against its 5 ns budget, and the layout's hold repair frees it
(Parsnip-PFE Design Plan, section 11). What changes for chip integration is
listed in Parsnip-PFE Integration Notes, section 14.

9.2 Views
---------

The small views were kept in ``views/c0`` up to commit 1696e39. Their SHA-256
digests are listed below.

===================== ================================================================
File                  C0 (H2)
===================== ================================================================
``pfe.lef``           687359c7440329fa612ea434f4cb7ae15732f3ffb18f540ccdc5cf5d40f74d62
``pfe_ss.lib``        5cc78052bb6d52f24df9a00ca0bc0f335656bbe0c2ed08be04898bfaabfe0002
``pfe_tt.lib``        ecbf6ef786519a8d2c745e60d8f4b0c0cdbb42b1ac659d97191080a51da29b44
``pfe_ff.lib``        7c35bfddb458f05657a028251aa2a9995cc6792f2d74856c8d275ea91df7c5fb
``pfe_func_ss.sdc``   986f221130856ccb70bf301855dbeef8790f4d51f9d295b205d512a11b25be52
``pfe_func_tt.sdc``   aec798ea443234db8bf5087cc1d05d33bfb1c02ea0b37b6bee692a775b1972c1
``pfe_func_ff.sdc``   12fe3fb9c64fd74d7e814259e723dc6cbf1984916cd5e0be0b8054a123e426a4
``pfe_shift_ss.sdc``  00933f419f1c7163656387ed0741195c54b6859e74a0704883f411d87a7160e9
``pfe_shift_tt.sdc``  653c91b17a0804f4974d349500d68423a187f437e782abb65730071b7befc78b
``pfe_shift_ff.sdc``  44336b36f6cc1555dbeae4539cc24f4db281b9f06bd2b0d3b103554b968a3335
``pfe_spares.tsv``    341ad061e75665345b6c30e5d6bece94bbe5557da4d7af77fe0cf77140f86e71
``manifest.txt``      108a4d8787c942c111bbc82a90426bb6a9033649becf071b6952d283ed302bfb
===================== ================================================================

The large views are listed below from ``manifest.txt``.

======== ============== ================================================================ ===========
Stepping View           SHA-256                                                          Bytes
======== ============== ================================================================ ===========
C0       ``pfe.gds``    a473e06c628fae18f48cb4ce863f3a54553b13309b7e5414e86ebae799c6ff4f 182,913,242
C0       ``pfe.v``      f4cb79a2b5e65ddc527a6901bd83598247da205ffa48acfbe09c9a6ff9a37e4d  14,050,004
C0       ``pfe.def``    8a87c411c4ec355fc0dbdb3630f7ab69b8fb4e052175ba114883d27cdc6281f9 160,581,256
C0       ``pfe_*.spef`` bd20d5baf2381c06091c60ca5ce89a797f3415349851f28854b073700f61f260 104,368,374
======== ============== ================================================================ ===========

9.3 Rebuilding
--------------

``make signoff`` builds release 2.2 from a clean checkout of commit 1696e39,
as in section 7.3, and also runs ``make check-sustain`` and ``make
check-sustain-bad``. From release 2.3 on, ``rtl/`` and the default of
``make`` hold release 2.3's C0.

9.4 Sign-off runs
-----------------

The runs are listed below with the verdict line of the sign-off command.

===== ======== ================================ ====================================================================
Run   Stepping What was run                     Verdict
===== ======== ================================ ====================================================================
G4    C0       ``make signoff SIGNOFF_JOBS=12   ``SIGNOFF PASS pfe-c0: 31 passed; not applicable: antenna, levels,
               SIGNOFF_FLAGS=--record           record``. Internal rules, ``check-sustain`` and every own check
               CHECKS_THREADS=4`` in the        passed. ``make`` exited 0. 41 minutes
               working build of commit 19b9745
F18   C0       ``make signoff SIGNOFF_JOBS=12   ``SIGNOFF PASS pfe-c0: 32 passed; not applicable: antenna,
               SIGNOFF_FLAGS=--release          levels``, with lock 2 of 2, rebuilt 11 of 11, frozen 3 of 3, goals
               CHECKS_THREADS=4`` on a clean    5 of 5, faults 2 of 2 and record 39 of 39 items passed. Internal
               checkout of commit 132ffb0       rules, ``check-sustain`` and every own check passed. H2 rebuilt
                                                byte for byte. ``make`` exited 0. 47 minutes
===== ======== ================================ ====================================================================

G4 wrote the record of release 2.2 (runs/c0_rate.rst, section 5). F18
rebuilt H2 and the kept views byte for byte from empty ``build/`` and
``HOME``, beside the specification's lock, and is the release run of release
2.2. The commits after 132ffb0 change documents alone.

9.5 Known limits
----------------

Those of section 7.5 on the sizing parameter, decap cells, spare cells and
mutants hold for release 2.2. Those of its own are listed below.

================================ ==================================================================================
Limit                            Effect
================================ ==================================================================================
Trainings                        1,217 in the workload at the bench's seed and 1,482.8 on the mean of seeds 1 to
                                 12, against 1,212 and 1,488.2 for release 2.0. The final burst of run
                                 ``allocation`` trains 58 against 68 at the bench's seed, 70.6 against 67.8 on the
                                 mean.
Hit updates                      Dropped at two accesses a cycle where one memory alone has free entries, as in a
                                 full table that turns over by retirement and replacement, since a free entry
                                 ranks ahead of the filling term (Parsnip-PFE Design Review, finding F1): 78 of 96
                                 runs of probe K3 dropped, up to 16 in a run. Release 2.3 mends it. Two hits a
                                 cycle on one memory fill its queue whatever the allocator does.
Insertion delay                  377.5 ps at SS on the rising edge, 2.5 ps under the limit. The falling edge, which
                                 no cell uses, reaches 396.8 ps on 229 pins.
Mutants                          The control draw of G4 catches 19 of 20: mutant 100 survives the testbench and is
                                 caught by ``make check-rules-bad`` (rule ``trained_content``).
================================ ==================================================================================


10. Release 2.3
===============

10.1 Change
-----------

Release 2.3 hands over C0 laid out again, as layout H3, in release 2.0's
outline with its pins. The accumulation table's allocator passes over a
memory whose footprint write queue is filling before it prefers a free entry,
so two accesses a cycle drop no hit update with the table full as well
(Parsnip-PFE Design Plan, section 5.2, and Parsnip-PFE Interface, sections
3.1 and 3.4). Ports, pins, outline, register map, reset values, lookup
timing, rates, drain, the 96 entries and the 38 macros are release 2.2's.
What changes for chip integration is listed in Parsnip-PFE Integration Notes,
section 15.

10.2 Views
----------

The small views are kept in ``views/c0``. Their SHA-256 digests are listed
below.

===================== ================================================================
File                  C0 (H3)
===================== ================================================================
``pfe.lef``           687359c7440329fa612ea434f4cb7ae15732f3ffb18f540ccdc5cf5d40f74d62
``pfe_ss.lib``        e278989dfdd93be1d7ffcd321b06cf14d3bf262a203081295dc1154f8a418659
``pfe_tt.lib``        74b8dedd53a0aee82fa75e1e43e0ab8bd6065c5a2eb80f0b2feae2d0fe5abf33
``pfe_ff.lib``        1bdbb26e982fb1c9b39e559a4afcaf6ff22ec4fa6e04ab5ac7651664b60f1671
``pfe_func_ss.sdc``   59986cb483f732276749c6c9f1b0edb3300d5d5a168e248b021bf8edfb9a8e49
``pfe_func_tt.sdc``   c1a9a3b180e07e4a37cb140438bdf4e32e6edd7246298e0a819992d7c736c8fb
``pfe_func_ff.sdc``   d6875cb23b5f28abc789f224e5e83255dec4b60cea4f0c4a4fe17d8e44d1f312
``pfe_shift_ss.sdc``  f7d7a16fcc22f72fcc6ee6968c4c49d2952f74bf768a33211fc7fb2edc914d96
``pfe_shift_tt.sdc``  81d8791c4d00841362e30c73337af7ebde05a72056536e4321fbc7af5d0a3c10
``pfe_shift_ff.sdc``  38d4227373adc6876093c738c41cfd5830b911cc140b2eb9839b4cff5b1cff50
``pfe_spares.tsv``    341ad061e75665345b6c30e5d6bece94bbe5557da4d7af77fe0cf77140f86e71
``manifest.txt``      b2222f6f88fbe08fb16e98ce659069b068e9dd0952cbcd2d251cc45543325a78
===================== ================================================================

The large views are listed below from ``manifest.txt``.

======== ============== ================================================================ ===========
Stepping View           SHA-256                                                          Bytes
======== ============== ================================================================ ===========
C0       ``pfe.gds``    59188ebaadca022ff415a3b2b2411ed71844b99cbcd5c06fae47b1f08d0ac517 182,486,920
C0       ``pfe.v``      75c15e6323d75b09b6e476ff651a8ab93d303ac32f7bff4d5efacfa6c7735762  13,883,145
C0       ``pfe.def``    28e83ac64fb76f6452ec0a4c5b830dc0a1a1007b89606b3ea21767697bd51e6d 160,133,676
C0       ``pfe_*.spef`` bb96fc8ff5e9c5b44f345a72bf2af23cf9326a66d1a15c5923077949633c40e9 103,353,370
======== ============== ================================================================ ===========

10.3 Rebuilding
---------------

``make signoff`` builds release 2.3 from a clean checkout, as in section 7.3.
It also runs ``make check-sustain`` and ``make check-sustain-bad``, which now
run ``full_table`` beside ``sustain``.

10.4 Sign-off runs
------------------

The runs are listed below with the verdict line of the sign-off command.

===== ======== ================================ ====================================================================
Run   Stepping What was run                     Verdict
===== ======== ================================ ====================================================================
G5    C0       ``make signoff SIGNOFF_JOBS=12   ``SIGNOFF FAIL pfe-c0 (not signed off): 29 passed; failed: mutants,
               SIGNOFF_FLAGS=--record           rebuilt; not applicable: antenna, levels, record``. ``rebuilt``
               CHECKS_THREADS=4`` in the        failed on H2's kept views, ``mutants`` read 25 of 30. Internal
               working build of commit 2890f17  rules, ``check-sustain`` and every own check passed
F19   C0       ``make signoff SIGNOFF_JOBS=12   ``SIGNOFF PASS pfe-c0: 32 passed; not applicable: antenna,
               SIGNOFF_FLAGS=--release          levels``, with lock 2 of 2, rebuilt 11 of 11, frozen 3 of 3, goals
               CHECKS_THREADS=4`` on a clean    5 of 5, faults 2 of 2, mutants 26 of 30 and 20 of 20 and record
               checkout of commit c7ccb42       39 of 39 items passed. Internal rules, ``check-sustain``, its
                                                planted faults and every own check passed. H3 rebuilt byte for
                                                byte. ``make`` exited 0. 70 minutes
===== ======== ================================ ====================================================================

G5 wrote the record of release 2.3 (runs/c0_full_table.rst, section 5).
F19 rebuilt H3 and the kept views byte for byte from empty ``build/`` and
``HOME``, beside the specification's lock, with run ``meetings`` strengthened
after G5 (Parsnip-PFE Verification, section 7), and is the release run of
release 2.3. The commits after c7ccb42 change documents alone.

10.5 Known limits
-----------------

Those of section 7.5 on the sizing parameter, decap cells and spare cells
hold for release 2.3. Those of its own are listed below.

================================ ==================================================================================
Limit                            Effect
================================ ==================================================================================
Trainings                        At the bench's seed 1,209 in the workload and 65 in run ``region_burst``, against
                                 1,217 and 69 for release 2.2. On the mean of seeds 1 to 12, 1,478.3 and 67.4
                                 against 1,482.8 and 68.7. The final burst of run ``allocation`` trains 71 against
                                 58, and 73.3 against 70.6 on the mean. Sign-off's bench reads 1,212 workload
                                 trainings against 1,204 and 72 in the final burst of ``allocation`` against 85.
Hit updates                      None dropped at two accesses a cycle with one new region and at most one hit
                                 update for each memory a cycle. Two hits a cycle to unqueued rows of one memory
                                 fill its queue whatever the allocator does. A memory that other traffic keeps
                                 filling is passed over, and its free entries wait.
Lookups with the table full      A region whose generation ended while the other port still hits it opens again,
                                 and lookups above one a cycle can be dropped.
Mutants                          Four of 30 survive the testbench (86.7%), the four that ``make check-rules-bad``
                                 plants. One more survivor would take the draw under 85%.
================================ ==================================================================================

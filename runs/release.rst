..
   ==========================================================================
   release.rst
   Release run F10 of both steppings
   ==========================================================================

=====================
Release Run F10
=====================

1. Run
======

Run F10 is ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` on a clean
clone of commit 3c550a0, with ``build/`` a link to an empty folder and ``HOME``
an empty folder. It ran alone on the machine from 11:31 UTC. With the default
``STEPPINGS`` it synthesizes the RTL, lays out A0 and then B0 from A0's final
netlist to GDS with their hand-off views, and runs each stepping's sign-off
run with the release bars and the project's own checks in turn.

2. Verdicts
===========

Both sign-off runs passed, and so did the own checks of both steppings.

======== ================================================================= =============================== ==========
Stepping Sign-off verdict                                                  Own checks                      Sign-off run
======== ================================================================= =============================== ==========
A0       ``SIGNOFF PASS pfe-a0: 32 passed; not applicable: antenna,        ``checks: all passed``          59 min
         levels``
B0       ``SIGNOFF PASS pfe-b0: 32 passed; not applicable: antenna,        ``checks: all passed``          47 min
         levels``
======== ================================================================= =============================== ==========

``make`` exited 0 at 14:19 UTC, 10,073 s (2 h 48 min) after the start. The
time of each sign-off run is that of its last layout check plus that of its
faults check, as the run printed them.

Lines of the two sign-off reports follow, with the first line and the
verdict of each. The path of the build folder is shortened to ``build``.

.. code-block:: text

   signoff 1.6d: pfe-a0 (block, asap7); logs in build/signoff/a0
   PASS  rebuilt      10 of 10 items passed, 3 s
   PASS  frozen       3 of 3 items passed, 576 s
   PASS  equiv        6 of 6 items passed, 655 s
   PASS  electrical   13 of 13 items passed, 1206 s
   PASS  slack        36 of 36 items passed, 1216 s
   PASS  ir           2 of 2 items passed, 2308 s
   PASS  drc          3 of 3 items passed, 3280 s
   PASS  faults       1 of 1 items passed, 248 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS pfe-a0: 32 passed; not applicable: antenna, levels

   signoff 1.6d: pfe-b0 (block, asap7); logs in build/signoff/b0
   PASS  rebuilt      10 of 10 items passed, 3 s
   PASS  equiv        6 of 6 items passed, 321 s
   PASS  frozen       3 of 3 items passed, 633 s
   PASS  electrical   13 of 13 items passed, 1021 s
   PASS  slack        36 of 36 items passed, 1040 s
   PASS  ir           2 of 2 items passed, 2391 s
   PASS  drc          3 of 3 items passed, 2569 s
   PASS  faults       1 of 1 items passed, 182 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS pfe-b0: 32 passed; not applicable: antenna, levels

In both runs ``rebuilt`` passed 10 of 10 items, ``record`` 23 of 23 and
``frozen`` 3 of 3, so the kept views, the record of F6 and F8 and the frozen
pins were all compared. The ``antenna`` check is not applicable, since the kit
has no antenna rules, nor is ``levels``, since the block holds no hardened
partition. The DRC deck ran on 134 of A0's 666 windows and 130 of B0's 648.

3. Rebuild
==========

The clean rebuild gave the same results byte for byte as the builds that
were judged before. The digests below are SHA-256 of the files that F10 wrote.

============================ ================================================================ ===========================
File                         SHA-256                                                          Equal to
============================ ================================================================ ===========================
Synthesized netlist          7b8248d88c7747a0dde665318eb84d8869e4599d8d8b581fc301377f73022528 F6 and F7
A0 final DEF                 0d159973c18522151e4bbcbc0dd0439f31c2bdb82383e06018ac7dae00b4adcb F6 and F7
B0 final DEF                 ae0a9a49df89d7dd34da0b32599e7d87ae1f0d2f5f54f157dbfd9ccbc11efea0 layout B6 (F8, F9)
============================ ================================================================ ===========================

Every small view of ``build/views/a0`` and ``build/views/b0`` (LEF, three
Liberty models, six SDC files) was equal to its kept copy in ``views/``, and
each stepping's ``manifest.txt`` was equal to the kept one, compared with
``cmp`` and ``diff`` after the views were built. The figures of sections 1 to
4 of the README therefore hold for F10 unchanged.

4. Own checks
=============

The own checks gave the figures below, equal to those of F6 for A0 and of
layout B6 for B0.

=============================== ======================== ========================
Check                           A0                       B0
=============================== ======================== ========================
Scan shift                      16 chains, 17,351 flops  16 chains, 17,351 flops
Reset with unknowns             RTL and layout known     RTL and layout known
Utilization                     58.00%                   64.92%
SLVT share                      18.98%                   21.93%
Insertion delay, SS             339.6 ps                 372.3 ps
Insertion delay, FF             222.9 ps                 240.6 ps
Idle power                      1.64%                    2.23%
Views, manifest and pins        passed                   passed
Hand-off SDC against project    within 0.0003 ps         within 0.0005 ps
=============================== ======================== ========================

5. Not run
==========

F10 checks antennas with no rule of the kit, and runs the DRC deck on the
windows listed above, not on the whole die. Its LVS traces the metal and vias
to the cells' pins without device extraction, since ASAP7 has no LVS deck.

6. Rebuild F14 of release 1.1's commit
======================================

Release 2.0 changes ``rtl/`` and ``tb/``, so releases 1.0 and 1.1 are rebuilt
from commit 7727c37, the last commit of release 1.1. Run F14 checked that this
works. It cloned the repository into an empty folder, checked out 7727c37,
and ran ``make synth``, ``make STEPPING=a0 finish``, ``make STEPPING=b0
finish`` and ``make check-release`` with ``build/`` and ``HOME`` empty, at 4
threads. ``make`` exited 0 after 604 s.

.. code-block:: text

   sha256sum --check --quiet --strict eco/release_1.0_sources.sha256
   build/pnr/a0/final.def: OK
   build/pnr/b0/final.def: OK
   EXIT 0 after 604 s

Synthesis gave 81,244 cells as in F6, and both final DEFs have the digests
of Parsnip-PFE Releases, section 2. F14 ran no sign-off check and built no
GDS or views, since F12 and F13 signed off the same sources and rebuilt the
views byte for byte.

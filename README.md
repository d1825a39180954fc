# Parsnip-PFE

Parsnip-PFE is the footprint prefetch engine of one last-level cache slice. It
watches the slice's two tag pipelines, learns which lines of each 4 KB region
are touched after the first access, and replays that footprint as prefetch
requests the next time the same PC signature and offset open a region. It is
built in ASAP7 for 1.12 GHz at SS as one flat level, `pfe`, with a 96-entry
accumulation table and 38 SRAM macros.

![Routed C0 layout](doc/images/routed_c0.png)

The picture is the routed C0 of release 2.0, layout C9 of run G3 (`make
picture-final`, reduced to 960 pixels wide). C0 has B0's outline and pins.
The routed A0 and B0 of release 1.0 are in doc/images/routed_a0.png (run F6)
and doc/images/routed_b0.png (layout B6).

## Releases

The block has three releases. Releases 1.0 and 1.1 are rebuilt and signed
off from commit 7727c37, the last commit of release 1.1, since from release
2.0 on `rtl/`, `tb/` and the default of `make` hold C0. Release 2.1, the
metal-only stepping C1, was built and judged but not made, since the change
does not fit in metal (section "Release 2.1, stepping C1, not made" below).
The table gives each release's commit and the command that rebuilds and
signs it off from a clean checkout.

| Release | Steppings | Change | Commit | Rebuild and sign-off |
|---|---|---|---|---|
| 1.0 | A0, B0 | first release, B0 in the narrow outline | 7727c37 | `make signoff STEPPINGS="a0 b0" SIGNOFF_FLAGS=--release` |
| 1.1 | A0E1, B0E1 | ECO 1: a `THRESHOLD` of 0 turns the vote off | 7727c37 | `make signoff SIGNOFF_FLAGS=--release` |
| 2.0 | C0 | replaced generations trained, spare and decap cells, scan by C0's placement, in B0's outline | fa8127f (run F16), 7bef0a2 (run F17) and this commit | `make signoff SIGNOFF_FLAGS=--release` |
| 2.1 | C1 | not made: a lone new region steered to the other port's free entry, as a metal-only change of C0 | this commit | `make signoff`, then `make signoff-c1`, which ends open |

Run F14 checked out commit 7727c37 in an empty folder and rebuilt A0 and B0
to the final DEF digests of release 1.0 (`make check-release` passed, 604 s,
runs/release.rst, section 6). Runs F13 (release 1.0, commit 1b2c265) and
F12 (release 1.1, commit d3fbebe) signed off the same sources from clean
checkouts, and the Makefile's messages for the old steppings name those two
commits.

## Targets and results

The table gives each target of the specification against the latest
measurement of each stepping. Release 1.0 holds A0 and B0, release 1.1 A0E1
and B0E1 (ECO 1 on their final layouts), and release 2.0 C0. The last column
is C1's metal-only trial of release 2.1, which was not made.

| Target | Limit | A0 (F6, F7, F10, F13) | B0 (B6, F8, F9, F10, F13) | A0E1 (E1, F12) | B0E1 (E2, F12) | C0 (G3, F15, F16) | C1 trial (K1, M1, S2), not released |
|---|---|---|---|---|---|---|---|
| Accesses a cycle (sustained) | 2.0 | 2.000, bench run `workload` | 2.000 | 2.000 | 2.000 | 2.000, no update dropped | 2, sign-off `bench` of S2 |
| Lookups a cycle (sustained) | 1.0 | 1.000, bench run `workload` | 1.000 | 1.000 | 1.000 | 1.002 | 1 |
| Trigger to prefetch | 9 cycles | 8, bench run `latency` | 8 | 8 | 8 | 8 | 8 |
| Full footprint drain | 32 cycles | 32, bench run `drain` | 32 | 32 | 32 | 32 | 32 |
| Setup at SS, both modes | 0 ps | +58.9 ps (func), +163.1 ps (shift), sign-off `slack` | +20.3 ps, +130.4 ps | +40.4 ps, +163.1 ps | +20.3 ps, +130.4 ps | +15.3 ps (func), +123.5 ps (shift) | -1,172.7 ps (func), missed; +123.5 ps (shift) |
| Hold at SS and FF | 0 ps | +25.8 ps at SS, +10.7 ps at FF, sign-off `slack` | +27.8 ps, +8.3 ps | +25.8 ps, +10.7 ps | +27.8 ps, +8.3 ps | +22.3 ps at SS, +10.2 ps at FF | +22.3 ps at SS, +10.2 ps at FF |
| Insertion delay, every corner and mode | 380 ps | 339.6 ps at SS, 222.9 ps at FF, own check | 372.3 ps, 240.6 ps | 339.6 ps, 222.9 ps | 372.3 ps, 240.6 ps | 349.4 ps at SS, 228.9 ps at FF; falling edge 356.9 ps, no pin over 380 ps | C0's tree, not checked on C1 |
| SLVT share of cells | 32% | 18.98%, own check | 21.93% | 18.98% | 21.93% | 21.16% | C0's cells, not checked on C1 |
| Idle standard-cell power | 15% of workload | 1.64%, own check | 2.23% | 1.64% | 2.23% | 2.11% | not checked on C1 |
| Static IR drop per rail | 3% | 2.20% VDD, 2.07% VSS (est.), sign-off `ir` | 1.85%, 2.40% (est.) | 2.20%, 2.07% (est.) | 1.85%, 2.40% (est.) | 1.73% VDD, 2.43% VSS (est.) | 1.73% VDD, 2.43% VSS (est.) |
| Utilization | 58% (A0), about 64% (B0, C0) | 58.00% routed, own check | 64.92% | 58.00% (58.0048%) | 64.92% | 64.81% with spare cells, 64.30% without | C0's cells, spares counted |
| Die area | 66,035 um2 (A0) | 66,034.9 um2, 368.334 x 179.280 um, sign-off `size` | 63,392.0 um2, 353.592 x 179.280 um | A0's | B0's | B0's | B0's |
| Cells after synthesis | about 80,000 | 81,244, sign-off `size` | A0's final netlist (100,260 cells) | 80,976 (patched RTL) | A0E1's final netlist | 83,834 (83,560 without buffers and ties) | 84,898 (C1's RTL); the layout keeps C0's cells |
| Router and DRC violations | 0 | 0 and 0, sign-off `routing`, `drc` | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 |
| Scan chains | 16 | 16 chains of 1,084 or 1,085 flops, shift simulated | A0's chains, shift simulated | A0's chains | A0's chains | 16 chains of 1,113 or 1,114 flops stitched by C0's placement, shift simulated | C0's chains, no spare flop used; shift not simulated |
| Four-state reset | no unknown control output | RTL and layout netlist known, own check | layout netlist known | patched RTL and layout netlist known | same | RTL and layout netlist known | not run (finding E1) |
| Coverage, lines and branches | 90% | 100% and 99.75%, sign-off `coverage` | 100% and 99.75% | 100% and 99.75% (patched copy) | same | 100% and 100% | 100% and 100% (C1 copy) |
| Mutants, all and control | 85% and 70% | 86.7% and 100%, sign-off `mutants` | 86.7% and 100% | 86.7% and 100%, survivors caught by `make check-rules` | same | 86.7% and 100%, the four survivors caught by `make check-rules` | 90.0% and 100%; the three survivors are C0's |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built, kept views rebuilt equal (F7, F10), own checks | built, kept views rebuilt equal (F9, F10), own checks | built, own checks | built, own checks | built with the spare map, kept views rebuilt equal (F15, F16), own checks | not built; mask note and spare map of the trial in runs/c1.rst |
| Equivalence | proved | with the RTL | with A0's final netlist | with the patched RTL | with A0E1's final netlist | with the RTL, equivalence proof and sign-off `equiv`, `rtl` | sign-off `rtl` passed (15 points on random runs); `equiv` left 8 registers undecided; own proof without an answer |
| Pin comparison | no change on W, N, S | n/a | sign-off `frozen` against A0: 0 changes | `frozen` against A0 | `frozen` against B0 | sign-off `frozen` against B0: pins, pin order and outline, 0 changes | sign-off `frozen` against C0: base layers, pins, outline, V7 to M9, 0 changes; 411 nets rerouted |
| `THRESHOLD` of 0 | Interface, 3.2 | acts as 1 | acts as 1 | vote off, bench run `latency` | vote off | vote off | vote off |
| Replaced generations | trained (requirements, Function) | dropped | dropped | dropped | dropped | trained: 557 of 3,997 endings in the workload, 227 refused at the queue mark, 1,212 trained (B0: 296 dropped, 1,220 trained) | trained: 468 of 4,001 endings, 171 refused, 1,211 trained (K1) |
| Spare and decap cells | none | none | none | none | none | 75 spare groups, 975 cells, 126.8 um2, every row point within 22.73 um; 7,402 decaps, 1,521.2 um2 | 68 of 975 spare cells used in 11 groups; whole groups within 60.47 um of every row point |
| Verdict | SIGNOFF PASS | F7, F10 and F13 `--release`: PASS, 32 checks | F8 `--record`: PASS, 31; F9, F10, F13 `--release`: PASS, 32 | E1 `--record`: PASS, 31; F12 `--release`: PASS, 31, `lock` apart: PASS | E2 `--record`: PASS, 31; F12 `--release`: PASS, 31, `lock` apart: PASS | G3 `--record`: FAIL on `rebuilt` alone (kept views of an earlier layout), 30 passed; F15 and F16 `--release`: PASS, 32 checks | S2: OPEN, not signed off, 27 passed; open: equiv, slack, electrical (signoff/pending) |

A0's figures come from run F6 on commit 4a827c8, which F7 rebuilt byte for
byte. B0's come from layout B6 and its sign-off run F8 on commit 2ccee4f
(runs/b0.rst). Runs F10 and F13 rebuilt both layouts byte for byte and gave
every figure of the two columns again (runs/release.rst). A0E1's and B0E1's
figures come from runs E1 and E2 (runs/eco1.rst), which the release run F12
rebuilt byte for byte. C0's figures come from run G3, `make signoff
SIGNOFF_FLAGS=--record` in the working build of commit ddc8afc on layout C9
(runs/c0.rst, section 6), which the release runs F15 and F16 rebuilt byte for
byte from clean checkouts of commits 8315660 and fa8127f. C1's figures come
from run K1 (`make c1-candidates`, commit decd5fd), layout M1 (commit
32a361f) and its sign-off run S2 (`make signoff-c1`, commit f030c8d), and
from the bench, coverage, mutant and fault runs of doc/verification.rst,
section 6 (runs/c1.rst). Figures that rest on the
typical-only SRAM views, IR drop and power among them, are estimates.

## Release 2.1, stepping C1, not made

Release 2.1 was to be the stepping C1, a metal-only change of C0 on its final
layout with its spare cells, at the cause of most replacements (finding C11).
In C1 a lone new region whose own port's offer holds a generation takes the
other port's free entry, where that entry lies outside the memories of the
next two retire reads (doc/plan.rst, section 15; doc/interface.rst, section
3.1). Ports, pins, register map, reset values, lookup timing, rates, drain,
96 entries and 38 macros are C0's. C1's RTL is C0's with `eco/c1/rtl.patch`,
which `make c1-copy` applies to a copy in `build/c1`, so `rtl/` still
rebuilds C0.

Closed:

- The fix was chosen by measurement (run K1, `make c1-candidates`, commit
  decd5fd). Taking the free slot in every case raised the workload's
  replacements from 557 to 987, since the steered trigger writes hold back the
  retire reads of their memory. Leaving out the memories of the next two reads
  gives 468 at the bench's seed (227 records refused in C0, 171 in C1) and 543
  against 592 over seeds 1 to 3, with the trainings about the same (1,211
  against 1,212, and 1,483 against 1,478). Seed 2 alone gives more, 676 against 585,
  and is not explained (runs/c1.rst, sections 2 to 5).
- C1's RTL passes its bench with a directed steering phase of six cases,
  which fails on C0's RTL, coverage of 100% and 100%, mutants 27 of 30
  (90.0%) and 20 of 20 of control, and three faults in sign-off's `faults`
  check, one of which restores C0's slot choice (doc/verification.rst,
  section 6). `make check-rules STEPPING=c1` adds rule `steer`, which two
  planted bugs fail.
- The review of plan section 15 gave findings E1 to E8
  (doc/design_review.rst), each with its test or run.
- The metal-only stage exists and is scripted: `make STEPPING=c1 finish`
  synthesizes the steering onto the spare cells' masters, places it on 68
  spare cells in 11 groups, and routes it on C0's final layout, whose DEF
  digest it checks first. No cell is added, removed, resized or moved, the
  router leaves no violation, and only M2 to M7 and V1 to V6 differ from C0's
  GDS (run N1, `make STEPPING=c1 check-mask-note`, with its planted M1 shape
  caught by `check-mask-note-bad`).
- Run F17, on a clean checkout of commit 7bef0a2 beside the specification's
  lock with `build/` and `HOME` empty, rebuilt C0 to its released final DEF
  and C1 to M1's final DEF byte for byte. `make signoff-c1` gave `SIGNOFF
  OPEN pfe-c1 (not signed off): 28 passed; open: equiv, slack, electrical;
  not applicable: antenna, rebuilt, levels` with the record compared, and
  exited 0. `make signoff SIGNOFF_FLAGS=--release` gave `SIGNOFF PASS pfe-c0:
  32 passed; not applicable: antenna, levels` with every own check passed, on
  its second call in the same checkout, since the first call's sign-off
  process ran out of memory beside CI.
- The metal that the trial adds to C0, all of it in M2 to M7 and V1 to V6, is
  drawn in doc/images/c1_patch_metal.png (`make picture-c1` on layout M1,
  reduced to 960 pixels wide).
- C9's global-route overflow is read from its files (runs/c0.rst, section 9):
  stage for stage 648 tracks against C8's 138, with 568 of the 570 congested
  gcells over bank 0's footprint columns 4 and 5, not under the prefetch
  port's pins. Plan section 7.17 names what the next base-layer stepping
  changes there.

Open, with the reason:

- **The change does not fit in metal, so release 2.1 is not made.** The
  search result that decides the steering reaches C0's pending flops 100 to
  120 ps before the clock edge, and 29 of the 59 loads that the steering
  drives need their value earlier than the patch's own gates can give it
  (run M2, `make STEPPING=c1 metal-budget`). The trial layout M1 misses setup
  at SS by 1,172.7 ps and the slew limit at 95 pins in its sign-off run S1
  (`SIGNOFF FAIL pfe-c1`), with its spare cells spread over 11 groups up to 52
  um from the slot flops. No base layer was changed to make it fit, and C0
  stays the released stepping. A base-layer stepping built from C1's RTL meets
  the clock by synthesis's estimate (+4 ps), and plan section 15.8 names what
  it would carry.
- `signoff/pending` lists pfe-c1's setup, slew and equivalence misses, so
  `make signoff-c1` ends open, not signed off.
- Sign-off's `equiv` leaves 8 free-entry count registers undecided on the
  trial; its `rtl` check passed with those points resting on random cycles.
  The project's own proof of the trial against C1's RTL gave no answer in
  either mode of the checker (runs/c1.rst, section 8), so no proof of the
  trial stands and no planted difference was run against one.
- The frozen check counts each new V1 via on M1, so C1's frozen layers are
  V7 to M9, and plan section 7.14 gives the reason. The M1 layer of C1's GDS
  equals C0's.
- C1 trains 1 generation fewer than C0 in the workload at the bench's seed
  (1,211 against 1,212) and 6 fewer in the burst of run `allocation` (62
  against 68), and more on the mean of seeds 1 to 3 (1,483 against 1,478, and
  72.3 against 66.3). The pattern table's training rate holds the trainings,
  and the records that fewer replacements leave mostly meet a full training
  queue (runs/c1.rst, section 3).
- Finding E1: with fewer than two ending records after reset, the steering's
  test reads unknown records in a four-state simulation. No run reaches it.

## Release 2.0, stepping C0

C0 is a new base-layer stepping in B0's outline with B0's pins, laid out from
its own RTL. It trains the generations that end by replacement, which
releases 1.0 and 1.1 drop (doc/design_review.rst, finding C10). Each
accumulation entry now owns a second row in the upper half of its 64-row
memories, a replacement writes the new generation there, and the replaced
row is queued for training like any other ending (doc/plan.rst, section 14;
doc/interface.rst, section 3.1). The footprint write queues hold five rows in
place of four, since with four the sustained workload dropped hit updates and
measured 1.999 accesses a cycle. Ports, pins, register map and lookup timing
are those of release 1.1. The layout carries spare cells and decap cells in
the base layers, and its scan chains follow its own placement (doc/plan.rst,
sections 7.11 to 7.16). What changes for integration is given in
doc/integration.rst, section 13.

Closed for release 2.0:

- Replaced generations are trained. The directed phase of bench run
  `meetings` replaces generations of five lines and predicts them, the fault
  `tests/faults/replaced_not_trained.patch` fails the bench in sign-off's
  `faults` check, and `make check-rules` checks four rules of the mechanism,
  each failed by a planted bug in `make check-rules-bad`. The review of the
  plan of release 2.0 (findings D1 to D11) is in doc/design_review.rst with
  the test of each.
- The cause of the replacements is measured. The refill loop of the free
  pool takes about 19 cycles, not 7, since allocation writes block the
  ending queue's retire reads (0.92 a cycle), and most replacements come from
  a lone new region whose port was offered the replacement slot (finding
  C11, doc/plan.rst, section 5.2).
- Layout C9 in B0's outline with B0's pins and pin order, compared by
  sign-off's `frozen` check with `flow/b0_pins.def`, which
  `scripts/pin_def.py` writes from B0's released final DEF. Every target of
  the table above, spare and decap cells designed in, 16 chains stitched by
  C0's placement (longest stitch between scan elements 163.3 um against B0's
  297.6 um, and hold at FF no longer set by a stitch), and the spare map as a
  hand-off view (`views/c0/pfe_spares.tsv`).
- The insertion check prints both edges and counts the pins over the limit by
  cell and pin. On B0's released layout the 15 pins whose falling edge
  reached 384.7 ps at SS are all clock pins of rising-edge scan flops, 9
  SDFHx1 and 6 SDFHx2, of which 7 are RVT, 7 SLVT and 1 LVT, with no clock
  gate, latch or memory among them. C0 has no pin over 380 ps on either
  edge.
- Equivalence of the layout netlist with the RTL, and planted faults found.
- C0 is signed off. Run F16, `make signoff SIGNOFF_JOBS=12
  SIGNOFF_FLAGS=--release CHECKS_THREADS=4` on a clean checkout of commit
  fa8127f beside the lock of the specification, with `build/` and `HOME`
  empty, exited 0 after 3102 s with

  ```
  SIGNOFF PASS pfe-c0: 32 passed; not applicable: antenna, levels
  ```

  lock 2 of 2, rebuilt 11 of 11, frozen 3 of 3, goals 5 of 5, faults 2 of 2
  and record 39 of 39 items passed, and the internal rules, the equivalence
  proofs with their planted faults and every own check passed
  (runs/c0.rst, section 7). The earlier run F15 gave the same verdict and
  stopped in the planted fault of the layout proof, whose script took the
  half buffer that repair left on `pf_valid` for no buffer (fixed in
  fa8127f).

Open, with the reason:

- The number of trainings does not rise: 1,212 in the workload against B0's
  1,220. The pattern table's training rate holds it in the workload and the
  ending queue's reads in bursts, and replacements rise from 296 to 557, of
  which 227 are refused at the ending queue's mark of 13. The fix at the
  cause, C1's steering of a lone new region (finding C11), is verified in RTL
  but does not fit in metal (release 2.1 above).
- The sizing parameter takes 64 to 96 entries from release 2.0 on, where the
  requirements accept 64 to 224, since two rows an entry fit in the 64-row
  memories only up to 96 (finding D6). The design is built at 96.
- C0's setup slack at SS is +15.3 ps, thinner than B0's +20.3 ps.
- Sign-off's mutant check still counts four survivors (26 of 30, 86.7%), each
  caught by `make check-rules`, which sign-off does not count.
- The decap cells have no Liberty view in the kit, so neither the idle-power
  check nor sign-off's `power` prices their leakage.
- The metal-only change of release 2.1 on C0's spare cells was run and does
  not fit (section "Release 2.1, stepping C1, not made").
- The locked limit on synthesized cells is 160,000, twice the
  specification's 80,000, and the size check is held to the locked figure.
  C0's 83,834 cells lie within the requirements' "about 80,000", as the
  sizing record gives for 96 entries (runs/sizing.rst).

## Release 1.1, ECO 1

ECO 1 gives `THRESHOLD` 0 a use of its own: PC-and-offset hits no longer
vote, and only a full-tag hit predicts (doc/interface.rst, section 3.2). It
was made as a late change on the routed final databases of A0 and B0 by
`flow/eco1.tcl`, which adds one OA21 gate and reroutes six nets, with the RTL
and bench changes as patches in `eco/` (doc/plan.rst, section 13). Release
1.1 is signed off: run F12, `make signoff SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--release CHECKS_THREADS=4` on a clean checkout of commit
d3fbebe, exited 0 with

```
SIGNOFF PASS pfe-a0e1: 31 passed; not applicable: lock, antenna, levels
SIGNOFF PASS pfe-b0e1: 31 passed; not applicable: lock, antenna, levels
```

and every own check passed (runs/eco1.rst, section 7). The `lock` check, run
apart beside the lock of the specification on the same commit, passed for
both. C0 takes ECO 1's meaning of a threshold of 0 into its RTL.

## Release 1.0

A0 and B0 are signed off. Run F13, `make signoff STEPPINGS="a0 b0"
SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release CHECKS_THREADS=4` on a clean checkout
of commit 1b2c265 beside the lock, gave `SIGNOFF PASS pfe-a0: 32 passed; not
applicable: antenna, levels` and `SIGNOFF PASS pfe-b0: 32 passed; not
applicable: antenna, levels`, with every own check passed and both final DEFs
equal to the release digests (doc/release.rst, section 4). The RTL of the
release is that of commit ecc6c97. doc/release.rst lists the views and the
known limits of releases 1.0 and 1.1, among them replaced generations not
trained (finding C10), B0's thinner margins, and no spare or decap cells.

## Use

The test command is `bash .ci/run`, which installs the packages that the
checks call where they are missing and runs `make ci` on C0: sign-off's lock,
design, bench, mutant and coverage checks, synthesis, the layout through
detailed routing and its repair, the early sign-off run, the floorplan and
scan check with its planted fault, sign-off's placement, macro, grid, routing
and slack checks, the pin comparison with B0 (sign-off `frozen`), the spare
check with its planted fault, the equivalence proof and the layout picture.
Independent parts run side by side. The whole run took 18 minutes (1,090 s)
in a clean clone of commit 8315660 with an empty `HOME` and an environment
that held only `PATH`, beside the release run F15, and passed. From
release 2.1's commits on, `make ci` also runs C1's lock, design, bench,
mutant, coverage and fault checks (`signoff/pfe_c1.toml`), its internal rules
with their planted bugs, and its metal-only layout on C0's final layout of the
same run with sign-off's `frozen` and `routing` checks. It leaves out C1's
timing, which misses, its GDS and mask note and its other sign-off checks,
which `make signoff-c1` runs. That run took 24 minutes (1,426 s) in a clean
clone of commit 7bef0a2, beside the release run F17, and passed: C0's rebuilt
final DEF had the released digest, and C1's `frozen` passed 7 of 7 and
`routing` 6 of 6.

`make signoff` rebuilds release 2.0 from a clean checkout. It synthesizes
the RTL, lays out C0 to GDS and writes its hand-off views, runs `make
check-rules` and `make check-rules-bad`, and then the whole sign-off run, the
equivalence proofs and the own checks of C0. `make views` writes GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF per corner, DEF, an SDC per mode and
corner and the spare map to `build/views/c0`, and `make views-keep` copies
the small ones into `views/c0`. `make signoff-c1`, after `make signoff`,
makes C1 on C0's final layout and runs its internal rules, its mask note with
the planted M1 shape, and its sign-off run, which ends open on the misses that
`signoff/pending` lists. The releases and their views are listed in
doc/release.rst. Other targets are listed by `make help`.

Required tools: the machine's `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools named in tools/README.rst,
OpenROAD, KLayout, ImageMagick, Verilator and Python 3. The flow reads the
ASAP7 platform under `$FLOW_HOME/platforms/asap7` and merges the GDS with the
Python of `$PYTHON_EXE`, which must hold the KLayout module; `.ci/run` sets
both to this machine's `/opt/orfs/flow` and `/opt/eda/bin/python3` where the
environment leaves them unset.

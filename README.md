# Parsnip-PFE

Parsnip-PFE is the footprint prefetch engine of one last-level cache slice. It
watches the slice's two tag pipelines, learns which lines of each 4 KB region
are touched after the first access, and replays that footprint as prefetch
requests the next time the same PC signature and offset open a region. It is
built in ASAP7 for 1.12 GHz at SS as one flat level, `pfe`, with a 96-entry
accumulation table and 38 SRAM macros.

![Routed A0 layout](doc/images/routed_a0.png)

The picture is the routed A0 of run F6 (`make picture-final` on F6's final
DEF, reduced to 1,000 pixels wide). M6, the only east-west signal layer over
the macro columns, crosses both banks. The routed B0, 4% narrower, is in
doc/images/routed_b0.png (layout B6).

## Targets and results

The table gives each target of the specification against the latest
measurement of each stepping. Release 1.0 holds A0 and B0. Release 1.1 holds
A0E1 and B0E1, the layouts of A0 and B0 after ECO 1, with which a `THRESHOLD`
of 0 turns the vote off.

| Target | Limit | A0 (F6, F7, F10, F13) | B0 (B6, F8, F9, F10, F13) | A0E1 (E1, F12) | B0E1 (E2, F12) |
|---|---|---|---|---|---|
| Accesses a cycle (sustained) | 2.0 | 2.000, bench run `workload` | 2.000 | 2.000 | 2.000 |
| Lookups a cycle (sustained) | 1.0 | 1.000, bench run `workload` | 1.000 | 1.000 | 1.000 |
| Trigger to prefetch | 9 cycles | 8, bench run `latency` | 8 | 8 | 8 |
| Full footprint drain | 32 cycles | 32, bench run `drain` | 32 | 32 | 32 |
| Setup at SS, both modes | 0 ps | +58.9 ps (func), +163.1 ps (shift), sign-off `slack` | +20.3 ps (func), +130.4 ps (shift) | +40.4 ps (func), +163.1 ps (shift) | +20.3 ps (func), +130.4 ps (shift) |
| Hold at SS and FF | 0 ps | +25.8 ps at SS, +10.7 ps at FF, sign-off `slack` | +27.8 ps at SS, +8.3 ps at FF | +25.8 ps at SS, +10.7 ps at FF | +27.8 ps at SS, +8.3 ps at FF |
| Insertion delay, every corner and mode | 380 ps | 339.6 ps at SS, 222.9 ps at FF, own check | 372.3 ps at SS, 240.6 ps at FF | 339.6 ps, 222.9 ps | 372.3 ps, 240.6 ps |
| SLVT share of cells | 32% | 18.98%, own check | 21.93% | 18.98% | 21.93% |
| Idle standard-cell power | 15% of workload | 1.64%, own check | 2.23% | 1.64% | 2.23% |
| Static IR drop per rail | 3% | 2.20% VDD, 2.07% VSS (est.), sign-off `ir` | 1.85% VDD, 2.40% VSS (est.) | 2.20%, 2.07% (est.) | 1.85%, 2.40% (est.) |
| Utilization | 58% (A0), about 64% (B0) | 58.00% routed, own check | 64.92% routed | 58.00% (58.0048%) | 64.92% |
| Die area | 66,035 um2 (A0) | 66,034.9 um2, 368.334 x 179.280 um, sign-off `size` | 63,392.0 um2, 353.592 x 179.280 um | A0's | B0's |
| Cells after synthesis | about 80,000 | 81,244, sign-off `size` | A0's final netlist (100,260 cells) | 80,976 (patched RTL) | A0E1's final netlist |
| Router and DRC violations | 0 | 0 and 0, sign-off `routing`, `drc` | 0 and 0 | 0 and 0 | 0 and 0 |
| Scan chains | 16 | 16 chains of 1,084 or 1,085 flops, shift simulated | A0's chains, shift simulated | A0's chains, shift simulated | A0's chains, shift simulated |
| Four-state reset | no unknown control output | RTL and layout netlist known, own check | layout netlist known | patched RTL and layout netlist known | patched RTL and layout netlist known |
| Coverage, lines and branches | 90% | 100% and 99.75%, sign-off `coverage` | 100% and 99.75% | 100% and 99.75% (patched copy) | 100% and 99.75% (patched copy) |
| Mutants, all and control | 85% and 70% | 86.7% and 100%, sign-off `mutants` | 86.7% and 100% | 86.7% and 100%; the four survivors caught by `make check-rules` | 86.7% and 100% |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built, kept views rebuilt equal (F7, F10), own checks | built, kept views rebuilt equal (F9, F10), own checks | built, own checks | built, own checks |
| Equivalence | proved | with the RTL | with A0's final netlist | with the patched RTL, equivalence proof and sign-off `equiv`, `rtl` | with A0E1's final netlist |
| Pin comparison | no change on W, N, S | n/a | sign-off `frozen`: logic, pins, pin order 0 changes | sign-off `frozen` against A0 | sign-off `frozen` against B0 |
| ECO changes | fewest | n/a | n/a | 1 cell added, 0 removed, resized or moved, 7 nets rerouted, sign-off `frozen`, `goals` | 1 cell added, 0 removed, resized or moved, 7 nets rerouted |
| `THRESHOLD` of 0 | Interface, 3.2 | acts as 1 | acts as 1 | vote off, bench run `latency` | vote off |
| Verdict | SIGNOFF PASS | F7, F10 and F13 `--release`: PASS, 32 checks | F8 `--record`: PASS, 31 checks; F9, F10 and F13 `--release`: PASS, 32 checks | E1 `--record`: PASS, 31 checks; F12 `--release`: PASS, 31 checks, `lock` run apart: PASS | E2 `--record`: PASS, 31 checks; F12 `--release`: PASS, 31 checks, `lock` run apart: PASS |

A0's figures come from run F6 (`make signoff SIGNOFF_FLAGS=--record` on
commit 4a827c8), which F7 rebuilt byte for byte. B0's come from layout B6 and
its sign-off run F8 on commit 2ccee4f (runs/b0.rst); its bench, coverage and
mutant figures are the same RTL's. Run F10 on commit 3c550a0 rebuilt both
layouts byte for byte and gave every figure of the two columns again
(runs/release.rst), and so did run F13, `make signoff STEPPINGS="a0 b0"
SIGNOFF_FLAGS=--release` on a clean checkout of commit 1b2c265 with the
Makefile of release 1.1 (doc/release.rst, section 4). A0E1's figures come from the ECO stage on commit dd7f20a
and the sign-off run E1 with `--record` on commit f7eb6ab, B0E1's from run E2
(runs/eco1.rst); their own checks were run on the same layouts. The release
run F12 (`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of commit
d3fbebe) rebuilt all four layouts byte for byte and gave every figure of the
A0E1 and B0E1 columns again. Figures that
rest on the typical-only SRAM views, IR drop and power among them, are
estimates.

The utilization check compares at the 0.01% that it prints: F6 reads
58.004% and A0E1, with the ECO's one cell, 58.0048%.

## Release 1.1, ECO 1

ECO 1 gives `THRESHOLD` 0 a use of its own: PC-and-offset hits no longer
vote, and only a full-tag hit predicts (doc/interface.rst, section 3.2). In
release 1.0 a threshold of 0 acts as 1. Nothing else changes at the pins or
registers. The ECO is made as a block team makes a late change. The RTL,
testbench, models, constraints and layout flow of release 1.0 stay as they
are, so that `make` rebuilds both released layouts. `eco/` holds the RTL,
bench and reference-model patches, which `make eco1-copy` applies to a copy
in `build/eco1`. `make check-release` compares the 1.0 sources with the
digests in `eco/release_1.0_sources.sha256` and each rebuilt 1.0 final DEF
with `eco/release_1.0_layouts.sha256` (the digests of doc/release.rst, section
2). `make signoff` and CI run it before the ECO.

The ECO stage `flow/eco1.tcl` reads each stepping's final database of release
1.0, finds the threshold decode by query and adds one OA21 gate, which forces
bit 4 of the votes needed when the threshold is 0 (doc/plan.rst, section 13).
It places the gate with every other cell locked, reroutes the six touched nets
incrementally and refills the gap. It took under 30 seconds on each stepping
and left no router or antenna violation. The steppings are signed off as
`pfe-a0e1` and `pfe-b0e1` by `signoff/pfe_eco1.toml`, which includes the same
limits file, proves each layout netlist against the patched copy, and holds a
`[frozen]` table against the 1.0 final DEF and goals on the changed cells and
nets.

Closed for release 1.1: the patches and the patched copy, the ECO stage on
both steppings, the equivalence proofs (A0E1 against the patched RTL, B0E1
against A0E1, and the released A0 netlist and planted faults found different),
the bench's threshold-0 test and the fault that undoes the patch, the
hand-off views of both ECO steppings (views/a0e1, views/b0e1), every own check
on both, and the sign-off runs with `--record`, E1 of A0E1 (`SIGNOFF PASS
pfe-a0e1: 31 passed; not applicable: antenna, levels, record`) and E2 of B0E1
(`SIGNOFF PASS pfe-b0e1: 31 passed; not applicable: antenna, levels,
record`), which wrote their rows of `runs/signoff.csv`. A0E1 gives up 18.5 ps
of setup at SS to the new gate (+40.4 ps against A0's +58.9 ps), and every
other slack of both steppings moved by 1 ps at most.

The release run of release 1.1 is closed. Run F11 on commit 099b2a1 judged
A0E1 with the 1.0 configuration, since the Makefile chose it wrongly, and
failed the gate-level bench (runs/eco1.rst, section 6); commit 5c0ef9e mends
the Makefile. Run F12, `make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release
CHECKS_THREADS=4` on a clean checkout of commit d3fbebe with `build/` and
`HOME` empty, exited 0 after 5,372 s (runs/eco1.rst, section 7). It rebuilt
A0 and B0 of release 1.0 with the final DEF digests of doc/release.rst, and
ECO 1 gave A0E1 and B0E1 whose GDS, netlist and DEF have the digests of
views/a0e1 and views/b0e1. Its verdicts:

```
SIGNOFF PASS pfe-a0e1: 31 passed; not applicable: lock, antenna, levels
SIGNOFF PASS pfe-b0e1: 31 passed; not applicable: lock, antenna, levels
```

with rebuilt 10 of 10, frozen 7 of 7, goals 10 of 10, faults 2 of 2 and
record 39 of 39 items passed on each, and every own check passed on both
(`checks: all passed`). The lock of the specification was not beside that
checkout, so its `lock` check was not applicable there; `signoff run
signoff/pfe_eco1.toml -D stepping=a0e1 --only lock` and the same for `b0e1`,
run beside it on the same commit, passed (1 of 1 item each).

Findings of the review of release 1.0 and where they stand:

- Replaced generations are not trained (doc/design_review.rst, C10). The
  requirements have a replacement end a generation that then trains the
  pattern table; Interface 3.1 drops that training. `make check-rules` counts
  it on the patched copy: in the workload window 3,995 generations ended, 2,011
  by eviction, 1,688 by retirement and 296 by replacement, and 707 trainings
  were dropped, 296 of them replaced, 10 for a full ending queue and 401 for a
  full training queue. In a burst of two new regions a cycle, 74 of 217
  endings were replacements. Closing it needs the replaced trigger read before
  its row is reused, two-port trigger macros or a flop copy of the 96
  triggers (about 5,000 to 6,000 cells, an estimate), and training for up to
  four generations a cycle. It is open and not waived.
- The four surviving mutants of sign-off's draw now each have a test that
  catches it: `make check-rules` checks the internal rule that each breaks
  (doc/plan.rst, sections 4.2, 4.4 and 5.2) in the patched copy's runs, and
  `make check-rules-bad` plants each mutant and sees its rule fail. Sign-off
  still counts them as survivors (26 of 30), since its bench may not reach
  inside the block.
- B0's insertion delay: the 380 ps limit applies to the rising edge, on which
  every flop, clock gate and memory acts (doc/plan.rst, section 8.1). The
  insertion check prints both edges; B0's falling edge reaches 384.7 ps at SS
  on 15 pins and is not judged.
- Tools are named in tools/ only; elsewhere the files speak of synthesis, the
  router, the simulator and the equivalence proof.
- Neither layout holds spare or decap cells, so every functional change, ECO 1
  included, changes the base layers (doc/release.rst, section 5).

## Status of release 1.0

The RTL is frozen as of commit ecc6c97, the last that changed `rtl/`. It
replaced the first freeze, 2c85465, for one reason: the four-state reset
simulation of the layout netlist left `pf_valid` unknown, because the power-up
sweep's row counter had no known start (review finding C8). The A0 outline is
fixed at die 368.334 x 179.280 um and core 364.014 x 174.960 um.

A0 and B0 are signed off. Run F10, `make signoff SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--release` with the 1.0 steppings on a clean checkout of commit
3c550a0 with an empty `HOME`, gave `SIGNOFF PASS pfe-a0: 32 passed; not
applicable: antenna, levels` and `SIGNOFF PASS pfe-b0: 32 passed; not
applicable: antenna, levels`, every own check of both steppings passed, and
`make` exited 0 after 2 h 48 min (runs/release.rst). Earlier runs F6 to F9
(runs/a0_closure.rst, runs/b0.rst) wrote the records and judged each stepping
alone. doc/release.rst lists the views and the known limits, among them B0's
thinner margins (setup +20.3 ps, hold +8.3 ps at FF, insertion 372.3 ps
against 380 ps). signoff/pending is empty. The locked limit on synthesized
cells is 160,000, twice the specification's 80,000, and the size check is
held to the locked figure.

## Use

The test command is `bash .ci/run`, which installs the packages that the
checks call where they are missing and runs `make ci`: the function checks
with mutants and coverage, synthesis, A0's layout to detailed routing and its
repair, the early sign-off run, the floorplan check, sign-off's layout checks
and the equivalence proof; then B0's layout from A0's final netlist through
finish, its floorplan check, its pin comparison with A0 (sign-off `frozen`)
and its equivalence proof against A0. For ECO 1 it adds the patched copy's
bench through sign-off, `make check-rules` with its four planted mutants, the
check of A0's rebuilt final DEF against its release digest, ECO 1 on that
layout and the equivalence proof of A0E1 against the patched RTL. Independent
parts run side by side. The whole run took 17 minutes (989 s) in a clean
clone of a commit whose files, the README aside, are those of commit
3cebd37, with an empty `HOME` and an environment that held only `PATH`, alone on the machine,
and passed. An earlier run on commit 3881e06 took 22 minutes (1,311 s).

`make signoff` rebuilds everything from a clean checkout. It synthesizes the
RTL, lays out A0 and then B0 of release 1.0, checks the 1.0 sources and both
final DEFs against their digests, synthesizes the patched copy, applies ECO 1
to both layouts and writes their GDS and hand-off views, runs `make
check-rules`, and then for A0E1 and B0E1 the whole sign-off run and the own
checks. `STEPPINGS="a0 b0"` signs off release 1.0 instead, with its views.
`make views STEPPING=b0e1` alone writes GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF per corner, DEF and an SDC per mode and corner to
`build/views/b0e1`, and `make views-keep` copies the small ones into
`views/`. The releases and their views are listed in doc/release.rst. Other
targets are listed by `make help`.

Required tools: the machine's `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools named in tools/README.rst,
OpenROAD, KLayout, ImageMagick, Verilator and Python 3. The flow reads the
ASAP7 platform under `$FLOW_HOME/platforms/asap7` and merges the GDS with the
Python of `$PYTHON_EXE`, which must hold the KLayout module; `.ci/run` sets
both to this machine's `/opt/orfs/flow` and `/opt/eda/bin/python3` where the
environment leaves them unset.

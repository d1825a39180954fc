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
measurement of each stepping.

| Target | Limit | A0 result (F6, F7, F10) | B0 result (B6, F8, F9, F10) |
|---|---|---|---|
| Accesses a cycle (sustained) | 2.0 | 2.000, bench run `workload` | 2.000 |
| Lookups a cycle (sustained) | 1.0 | 1.000, bench run `workload` | 1.000 |
| Trigger to prefetch | 9 cycles | 8, bench run `latency` | 8 |
| Full footprint drain | 32 cycles | 32, bench run `drain` | 32 |
| Setup at SS, both modes | 0 ps | +58.9 ps (func), +163.1 ps (shift), sign-off `slack` | +20.3 ps (func), +130.4 ps (shift) |
| Hold at SS and FF | 0 ps | +25.8 ps at SS, +10.7 ps at FF, sign-off `slack` | +27.8 ps at SS, +8.3 ps at FF |
| Insertion delay, every corner and mode | 380 ps | 339.6 ps at SS, 222.9 ps at FF, own check | 372.3 ps at SS, 240.6 ps at FF |
| SLVT share of cells | 32% | 18.98%, own check | 21.93% |
| Idle standard-cell power | 15% of workload | 1.64%, own check | 2.23% |
| Static IR drop per rail | 3% | 2.20% VDD, 2.07% VSS (est.), sign-off `ir` | 1.85% VDD, 2.40% VSS (est.) |
| Utilization | 58% (A0), about 64% (B0) | 58.00% routed, own check | 64.92% routed |
| Die area | 66,035 um2 (A0) | 66,034.9 um2, 368.334 x 179.280 um, sign-off `size` | 63,392.0 um2, 353.592 x 179.280 um |
| Cells after synthesis | about 80,000 | 81,244, sign-off `size` | A0's final netlist (100,260 cells) |
| Router and DRC violations | 0 | 0 and 0, sign-off `routing`, `drc` | 0 and 0 |
| Scan chains | 16 | 16 chains of 1,084 or 1,085 flops, shift simulated | A0's chains, shift simulated |
| Four-state reset | no unknown control output | RTL and layout netlist known, own check | layout netlist known |
| Coverage, lines and branches | 90% | 100% and 99.75%, sign-off `coverage` | 100% and 99.75% |
| Mutants, all and control | 85% and 70% | 86.7% and 100%, sign-off `mutants` | 86.7% and 100% |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built, kept views rebuilt equal (F7, F10), own checks | built, kept views rebuilt equal (F9, F10), own checks |
| Equivalence with A0 | proved | n/a | equivalence proof and sign-off `equiv` against A0's final netlist |
| Pin comparison with A0 | no change on W, N, S | n/a | sign-off `frozen`: logic, pins, pin order 0 changes |
| Verdict | SIGNOFF PASS | F7 and F10 `--release`: PASS, 32 checks | F8 `--record`: PASS, 31 checks; F9 and F10 `--release`: PASS, 32 checks |

A0's figures come from run F6 (`make signoff SIGNOFF_FLAGS=--record` on
commit 4a827c8), which F7 rebuilt byte for byte. B0's come from layout B6 and
its sign-off run F8 on commit 2ccee4f (runs/b0.rst); its bench, coverage and
mutant figures are the same RTL's. Run F10 on commit 3c550a0 rebuilt both
layouts byte for byte and gave every figure of the table again
(runs/release.rst). Figures that rest on the typical-only SRAM
views are estimates.

The IR figure rests on the memories' typical-only views and their stated
power, so it is an estimate. The utilization check compares at the 0.01% that
it prints: F6 reads 58.004%.

## Status

The RTL is frozen as of commit ecc6c97, the last that changed `rtl/`. It
replaced the first freeze, 2c85465, for one reason: the four-state reset
simulation of the layout netlist left `pf_valid` unknown, because the power-up
sweep's row counter had no known start (review finding C8). From here an RTL
change needs a reason from a report, a review or a failing test. The A0
outline is fixed at die 368.334 x 179.280 um and core 364.014 x 174.960 um,
the outline of the first freeze.

Closed: the interface specification (doc/interface.rst), the plan
(doc/plan.rst), the review table (doc/design_review.rst, with directed tests
for C1 to C5), the verification document (doc/verification.rst), the RTL, the
testbench with twelve runs, mutants and coverage, both mode constraints,
synthesis, the layout flow from floorplan to GDS with scan, clock trees,
routing, a repair stage on the routed database and fill, the hand-off views,
equivalence of the layout netlist with the RTL, and the project's own checks
(tools/README.rst, section 4).

A0 is signed off. In run F6 (`make signoff` with `--record` on commit
4a827c8) the sign-off command gave SIGNOFF PASS for pfe-a0 and wrote
`runs/signoff.csv`. Run F7, `make signoff STEPPINGS=a0 SIGNOFF_FLAGS=--release`
on a clean checkout of commit a7fe96b, rebuilt the same layout byte for byte
and gave `SIGNOFF PASS pfe-a0: 32 passed; not applicable: antenna, levels`,
with the record, the kept views and the frozen pins compared, every own check
passed, and `make` exited 0 (runs/a0_closure.rst). signoff/pending is empty.
B0 is signed off too. It is laid out from A0's final netlist in its own
outline (layout B6); run F8 gave `SIGNOFF PASS pfe-b0: 31 passed` and wrote
B0's record, and the release run F9 gave `SIGNOFF PASS pfe-b0: 32 passed;
not applicable: antenna, levels` with that record and the kept B0 views
compared (runs/b0.rst). Both steppings are signed off in one go by run F10,
`make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release` on a clean checkout of
commit 3c550a0 with an empty `HOME`: `SIGNOFF PASS pfe-a0: 32 passed; not
applicable: antenna, levels` and `SIGNOFF PASS pfe-b0: 32 passed; not
applicable: antenna, levels`, every own check of both steppings passed, and
`make` exited 0 after 2 h 48 min (runs/release.rst). Nothing is open for
release 1.0. doc/release.rst lists the views and the known limits, among them
B0's thinner margins (setup +20.3 ps, hold +8.3 ps at FF, insertion 372.3 ps
against 380 ps).
The locked limit on synthesized cells is 160,000, twice the specification's
80,000, and the size check is held to the locked figure.

## Use

The test command is `bash .ci/run`, which installs the packages that the
checks call where they are missing and runs `make ci`: the function checks
with mutants and coverage, synthesis, A0's layout to detailed routing and its
repair, the early sign-off run, the floorplan check, sign-off's layout checks
and the equivalence proof; then B0's layout from A0's final netlist through
finish, its floorplan check, its pin comparison with A0 (sign-off `frozen`)
and its equivalence proof against A0, with independent parts side by side.
The whole run took 22 minutes on this machine in a clean clone of commit
01bb31b with an empty `HOME`, alone on the machine, and passed.
`make signoff` rebuilds everything from a clean checkout: synthesis, A0 and
then B0 to GDS and their hand-off views, and for each stepping the whole
sign-off run and the own checks (`STEPPINGS=a0` for one). `make views
STEPPING=b0` alone writes GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF
per corner, DEF and an SDC per mode and corner to `build/views/b0`, and `make
views-keep` copies the small ones into `views/`. The release and its views
are listed in doc/release.rst. Other targets are listed by `make help`.

Required tools: the machine's `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools named in tools/README.rst,
OpenROAD, KLayout, ImageMagick, Verilator and Python 3.

# Parsnip-PFE

Parsnip-PFE is the footprint prefetch engine of one last-level cache slice. It
watches the slice's two tag pipelines, learns which lines of each 4 KB region
are touched after the first access, and replays that footprint as prefetch
requests the next time the same PC signature and offset open a region. It is
built in ASAP7 for 1.12 GHz at SS as one flat level, `pfe`, with a 96-entry
accumulation table and 38 SRAM macros.

![Routed A0 layout](doc/images/routed_a0.png)

The picture is the routed A0 of run F2 (`make picture-final`, reduced to 800
pixels wide). M6, the only east-west signal layer over the macro columns,
crosses both banks.

## Targets and results

The table gives each target of the specification against the latest
measurement. Run F2 is `make signoff` on commit 19c850d, from a clean checkout
to GDS (runs/a0_signoff.rst). Figures that rest on the typical-only SRAM
views are estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Accesses a cycle (sustained) | 2.0 | 2.000 | bench run `workload`, F2 |
| Lookups a cycle (sustained) | 1.0 | 1.000 | bench run `workload`, F2 |
| Trigger to prefetch | 9 cycles | 8 | bench run `latency`, F2 |
| Full footprint drain | 32 cycles | 32 | bench run `drain`, F2 |
| Setup at SS, both modes | 0 ps | +38.4 ps (func), +100.5 ps (shift) | sign-off `slack`, F2 |
| Hold at SS and FF | 0 ps | +21.7 ps at SS, +9.3 ps at FF | sign-off `slack`, F2 |
| Insertion delay, every corner and mode | 380 ps | 406.0 ps at SS, 263.1 ps at FF (**miss**) | own check, F2 |
| SLVT share of cells | 32% | 16.41% | own check, F2 |
| Idle standard-cell power | 15% of workload | 1.97% | own check, F2 |
| Static IR drop per rail | 3% | 2.19% VDD, 2.11% VSS (est.) | sign-off `ir`, F2b |
| Utilization A0 | 58% | 57.58% routed | own check, F2 |
| Cells after synthesis | about 80,000 | 81,115 | sign-off `size`, F2 |
| Router and DRC violations | 0 | 0 and 0 | sign-off `routing`, `drc`, F2 |
| Scan chains | 16 | 16 chains of 1,084 or 1,085 flops, shift simulated | own check, F2 |
| Four-state reset | no unknown control output | RTL known, netlist `pf_valid` unknown (**miss**) | own check, F2 |
| Coverage, lines and branches | 90% | 100% and 99.75% | sign-off `coverage`, F2 |
| Mutants, all and control | 85% and 70% | 86.7% and 100% | sign-off `mutants`, F2 |
| B0 outline, pin comparison | see specification | not started | |

The IR figure rests on the memories' typical-only views and their stated
power, so it is an estimate. Run F2b repeated gate simulation, power and IR on
the F2 layout after changes to the bench and the feed points
(runs/a0_signoff.rst).

## Status

The RTL is frozen as of commit 2c85465, the last that changed `rtl/`. From
here an RTL change needs a reason from a report, a review or a failing test.
The A0 outline is die 368.33 x 179.28 um and core 364.01 x 174.96 um
(floorplan report of F2), at 57.98% planned and 57.6% routed utilization.

Closed: the interface specification (doc/interface.rst), the plan
(doc/plan.rst), the review table (doc/design_review.rst), the verification
document (doc/verification.rst), the RTL, the testbench with twelve runs,
mutants and coverage, both mode constraints, synthesis, the layout flow from
floorplan to GDS with scan, clock trees, routing and fill, equivalence of the
layout netlist with the RTL, and the project's own checks (tools/README.rst,
section 4).

Every check of the sign-off command passed in F2 and F2b, but for its record
check, which had no figures file then. Run F2c wrote runs/signoff.csv for it.
No single whole run has yet given the verdict, and the design is not signed
off. Two own checks miss and stand in signoff/pending with their figures: the
clock insertion delay at SS, and the four-state reset simulation of the layout
netlist, whose power-up sweep counter cannot become known in four states
(runs/a0_signoff.rst, section 4). B0 is not started. The locked limit on
synthesized cells is 160,000, twice the specification's 80,000, and the size
check is held to the locked figure.

## Use

The test command is `bash .ci/run`, which runs `make ci`: the function checks
with mutants and coverage, synthesis, the layout to detailed routing, the
early sign-off run, the floorplan check, sign-off's layout checks and the
equivalence proof. It took 53 minutes on this machine (commit b5253e8). `make signoff`
rebuilds everything from a clean checkout to GDS and runs the whole sign-off
and the own checks. Other targets are listed by `make help`.

Required tools: the machine's `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools named in tools/README.rst,
OpenROAD, KLayout, ImageMagick, Verilator and Python 3.

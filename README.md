# Parsnip-PFE

Parsnip-PFE is the footprint prefetch engine of one last-level cache slice. It
watches the slice's two tag pipelines, learns which lines of each 4 KB region
are touched after the first access, and replays that footprint as prefetch
requests the next time the same PC signature and offset open a region. It is
built in ASAP7 for 1.12 GHz at SS as one flat level, `pfe`, with a 96-entry
accumulation table and 38 SRAM macros.

![Placed A0 layout](doc/images/placed_a0.png)

The picture is the placed A0 layout (placement stage, commit 4adba51 flow on
the netlist of 10:36, before routing).

## Targets and results

The table gives each target of the specification against the latest
measurement. Figures marked "est." rest on the typical-only SRAM views or on
placement before the clock tree.

| Target | Limit | Result | Source |
|---|---|---|---|
| Accesses a cycle (sustained) | 2.0 | 1.999 | bench run `workload`, CI sign-off bench |
| Lookups a cycle (sustained) | 1.0 | 1.000 | bench run `workload` |
| Trigger to prefetch | 9 cycles | 8 | bench run `latency` |
| Full footprint drain | 32 cycles | 32 | bench run `drain` |
| Setup at SS, placed | 0 ps (5% of period before freeze) | +39.5 ps, est. | CI `make place` on a7d0668 |
| Cells after synthesis | about 80,000 | 78,700 at 96 entries | runs/sizing.rst |
| SLVT share | 32% | 19.9% placed | CI `make place` on a7d0668 |
| Utilization A0 | 58% | 58.0% planned, 52.6% placed before hold buffers | floorplan report |
| Hold at SS and FF, IR drop, insertion delay, idle power, B0 | see specification | not run yet | |

## Status

Closed: the interface specification (doc/interface.rst), the plan
(doc/plan.rst), the review table (doc/design_review.rst), the full RTL at its
chosen size, the testbench with twelve runs, both mode constraints, synthesis,
and the flow through placement with scan swap, 16 stitched chains and the
floorplan check.

Open:

- The bench run `meetings` fails on a bench error (listed in signoff/pending).
- Global route overflows on M6 over bank 0 (review finding R4): up to 1,934 nets
  cross a column against about 1,840 usable tracks. The partial counts must be
  summed channel to channel, or the floorplan changed.
- Clock tree, routing, GDS, the full sign-off run, B0 and the hand-off views are
  not built yet. The design is not signed off.
- The project's own scripts for scan shift, four-state reset, SLVT share,
  insertion delay and idle power are not written yet.

## Use

The test command is `bash .ci/run`, which runs `make ci`. Other targets are
listed by `make help`. Required tools: the machine's `signoff` command (the
project's sign-off), the synthesis, layout, simulation and equivalence tools
named in tools/README.rst, OpenROAD, Verilator and Python 3.

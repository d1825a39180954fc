# Parsnip-PFE

Parsnip-PFE is the footprint prefetch engine of one last-level cache slice. It
watches the slice's two tag pipelines, learns which lines of each 4 KB region
are touched after the first access, and replays that footprint as prefetch
requests the next time the same PC signature and offset open a region. It is
built in ASAP7 for 1.12 GHz at SS as one flat level, `pfe`, with a 96-entry
accumulation table and 38 SRAM macros.

![Routed C0 layout](doc/images/routed_c0.png)

The picture is the routed C0 of release 2.3, layout H3 of run G5 (`make
picture-final`, reduced to 960 pixels wide). C0 has B0's outline and pins.
The routed A0 and B0 of release 1.0 are in doc/images/routed_a0.png (run F6)
and doc/images/routed_b0.png (layout B6).

## Releases

The block has five releases. Releases 1.0 and 1.1 are rebuilt and signed
off from commit 7727c37, the last commit of release 1.1, since from release
2.0 on `rtl/`, `tb/` and the default of `make` hold C0. Release 2.2 is C0
laid out again from mended RTL and constraints, rebuilt from commit 1696e39.
Release 2.3 is C0 laid out again with the allocator mended once more, and
this commit builds it.
Release 2.1, the metal-only stepping C1, was built and judged but not made,
since the change does not fit in metal. The table gives each release's commit
and the command that rebuilds and signs it off from a clean checkout.

| Release | Steppings | Change | Commit | Rebuild and sign-off |
|---|---|---|---|---|
| 1.0 | A0, B0 | first release, B0 in the narrow outline | 7727c37 | `make signoff STEPPINGS="a0 b0" SIGNOFF_FLAGS=--release` |
| 1.1 | A0E1, B0E1 | ECO 1: a `THRESHOLD` of 0 turns the vote off | 7727c37 | `make signoff SIGNOFF_FLAGS=--release` |
| 2.0 | C0 | replaced generations trained, spare and decap cells, scan by C0's placement, in B0's outline | fa8127f (run F16), 7bef0a2 (run F17), d8774cd | `make signoff SIGNOFF_FLAGS=--release` |
| 2.1 | C1 | not made: a lone new region steered to the other port's free entry, as a metal-only change of C0 | d8774cd | `make signoff`, then `make signoff-c1`, which ends open |
| 2.2 | C0 | no hit update dropped at the sustained rate, `scan_en` timed in shift mode, new layout H2 | 132ffb0 (run F18), 1696e39 | `make signoff SIGNOFF_FLAGS=--release` |
| 2.3 | C0 | no hit update dropped at the sustained rate with the table full, new layout H3 | c7ccb42 (run F19), this commit | `make signoff SIGNOFF_FLAGS=--release` |

Run F14 checked out commit 7727c37 in an empty folder and rebuilt A0 and B0
to the final DEF digests of release 1.0 (`make check-release` passed, 604 s,
runs/release.rst, section 6). Runs F13 (release 1.0, commit 1b2c265) and
F12 (release 1.1, commit d3fbebe) signed off the same sources from clean
checkouts, and the Makefile's messages for the old steppings name those two
commits.

## Targets and results

The table gives each target of the specification against the latest
measurement of each stepping. Release 1.0 holds A0 and B0, release 1.1 A0E1
and B0E1 (ECO 1 on their final layouts), release 2.0 C0, and releases 2.2 and
2.3 C0 laid out again. C1's metal-only trial of release 2.1, which was not made, has
its column in the README of commit d8774cd.

| Target | Limit | A0 (F6, F7, F10, F13) | B0 (B6, F8, F9, F10, F13) | A0E1 (E1, F12) | B0E1 (E2, F12) | C0, release 2.0 (G3, F15, F16) | C0, release 2.2 (H2, G4, F18) | C0, release 2.3 (H3, G5, F19) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| Accesses a cycle (sustained) | 2.0 | 2.000, bench run `workload` | 2.000 | 2.000 | 2.000 | 2.000; run `sustain` drops 1 to 4 hit updates on 6 of 12 seeds at 96 entries (K2) | 2, sign-off `bench` of G4; run `sustain`: no hit update dropped in 150,000 cycles at 64 and 96 entries, seeds 1 to 12 | 2, sign-off `bench` of G5; runs `sustain` and `full_table`: no hit update dropped at 64 and 96 entries on seeds 7, 1 and 11, nor in probe K3 (seeds 1 to 8, table full, new region on either port) |
| Lookups a cycle (sustained) | 1.0 | 1.000, bench run `workload` | 1.000 | 1.000 | 1.000 | 1.002 | 1; `sustain`: 150,000 lookups, none dropped | 1; `sustain`: 150,000 lookups, none dropped |
| Trigger to prefetch | 9 cycles | 8, bench run `latency` | 8 | 8 | 8 | 8 | 8 | 8 |
| Full footprint drain | 32 cycles | 32, bench run `drain` | 32 | 32 | 32 | 32 | 32 | 32 |
| Setup at SS, both modes | 0 ps | +58.9 ps (func), +163.1 ps (shift), sign-off `slack` | +20.3 ps, +130.4 ps | +40.4 ps, +163.1 ps | +20.3 ps, +130.4 ps | +15.3 ps (func), +123.5 ps (shift) | +30.6 ps (func), +139.0 ps (shift); `scan_en` +2,282.4 ps | +58.7 ps (func), +160.7 ps (shift); `scan_en` +2,554.1 ps |
| Hold at SS and FF | 0 ps | +25.8 ps at SS, +10.7 ps at FF, sign-off `slack` | +27.8 ps, +8.3 ps | +25.8 ps, +10.7 ps | +27.8 ps, +8.3 ps | +22.3 ps at SS, +10.2 ps at FF | +28.8 ps at SS, +11.2 ps at FF; `scan_en` +138.4 ps at SS, +52.0 ps at FF | +27.0 ps at SS, +10.2 ps at FF; `scan_en` +161.5 ps at SS, +80.5 ps at FF |
| Insertion delay, every corner and mode | 380 ps | 339.6 ps at SS, 222.9 ps at FF, own check | 372.3 ps, 240.6 ps | 339.6 ps, 222.9 ps | 372.3 ps, 240.6 ps | 349.4 ps at SS, 228.9 ps at FF; falling edge 356.9 ps, no pin over 380 ps | 377.5 ps at SS, 259.4 ps at FF; falling edge 396.8 ps on 229 pins of rising-edge cells, not judged | 364.2 ps at SS, 238.4 ps at FF; falling edge 375.8 ps, no pin over 380 ps |
| SLVT share of cells | 32% | 18.98%, own check | 21.93% | 18.98% | 21.93% | 21.16% | 17.81% | 18.55% |
| Idle standard-cell power | 15% of workload | 1.64%, own check | 2.23% | 1.64% | 2.23% | 2.11% | 1.77% | 1.85% |
| Static IR drop per rail | 3% | 2.20% VDD, 2.07% VSS (est.), sign-off `ir` | 1.85%, 2.40% (est.) | 2.20%, 2.07% (est.) | 1.85%, 2.40% (est.) | 1.73% VDD, 2.43% VSS (est.) | 1.75% VDD, 2.41% VSS (est.) | 1.80% VDD, 2.42% VSS (est.) |
| Utilization | 58% (A0), about 64% (B0, C0) | 58.00% routed, own check | 64.92% | 58.00% (58.0048%) | 64.92% | 64.81% with spare cells, 64.30% without | 64.50% with spare cells, 64.0% without | 63.87% with spare cells, 63.37% without |
| Die area | 66,035 um2 (A0) | 66,034.9 um2, 368.334 x 179.280 um, sign-off `size` | 63,392.0 um2, 353.592 x 179.280 um | A0's | B0's | B0's | B0's | B0's |
| Cells after synthesis | about 80,000 | 81,244, sign-off `size` | A0's final netlist (100,260 cells) | 80,976 (patched RTL) | A0E1's final netlist | 83,834 (83,560 without buffers and ties) | 84,529 (84,108 without buffers and ties) | 83,725 (83,506 without buffers and ties) |
| Router and DRC violations | 0 | 0 and 0, sign-off `routing`, `drc` | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 |
| Scan chains | 16 | 16 chains of 1,084 or 1,085 flops, shift simulated | A0's chains, shift simulated | A0's chains | A0's chains | 16 chains of 1,113 or 1,114 flops stitched by C0's placement, shift simulated | 16 chains of 1,113 or 1,114 flops stitched by H2's placement, shift simulated | 16 chains of 1,113 or 1,114 flops stitched by H3's placement, shift simulated |
| Four-state reset | no unknown control output | RTL and layout netlist known, own check | layout netlist known | patched RTL and layout netlist known | same | RTL and layout netlist known | RTL and layout netlist known | RTL and layout netlist known |
| Coverage, lines and branches | 90% | 100% and 99.75%, sign-off `coverage` | 100% and 99.75% | 100% and 99.75% (patched copy) | same | 100% and 100% | 100% and 100% | 100% and 100% |
| Mutants, all and control | 85% and 70% | 86.7% and 100%, sign-off `mutants` | 86.7% and 100% | 86.7% and 100%, survivors caught by `make check-rules` | same | 86.7% and 100%, the four survivors caught by `make check-rules` | 86.7% and 95%, the five survivors caught by `make check-rules` | 86.7% and 100% (F19), the four survivors caught by `make check-rules`; mutant 9 of the new draw caught after run `meetings` was strengthened |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built, kept views rebuilt equal (F7, F10), own checks | built, kept views rebuilt equal (F9, F10), own checks | built, own checks | built, own checks | built with the spare map, kept views rebuilt equal (F15, F16), own checks | built with the spare map, kept views rebuilt equal (G4, F18), own checks | built with the spare map, kept views rebuilt equal (F19), own checks |
| Equivalence | proved | with the RTL | with A0's final netlist | with the patched RTL | with A0E1's final netlist | with the RTL, equivalence proof and sign-off `equiv`, `rtl` | with the RTL, equivalence proof and sign-off `equiv`, `rtl` | with the RTL, equivalence proof and sign-off `equiv`, `rtl` |
| Pin comparison | no change on W, N, S | n/a | sign-off `frozen` against A0: 0 changes | `frozen` against A0 | `frozen` against B0 | sign-off `frozen` against B0: pins, pin order and outline, 0 changes | sign-off `frozen` against B0: pins, pin order and outline, 0 changes | sign-off `frozen` against B0: pins, pin order and outline, 0 changes |
| `THRESHOLD` of 0 | Interface, 3.2 | acts as 1 | acts as 1 | vote off, bench run `latency` | vote off | vote off | vote off | vote off |
| Replaced generations | trained (requirements, Function) | dropped | dropped | dropped | dropped | trained: 557 of 3,997 endings in the workload, 227 refused at the queue mark, 1,212 trained (B0: 296 dropped, 1,220 trained) | trained: 420 of 4,002 endings in the workload, 189 refused at the queue mark, 1,217 trained | trained: 569 of 3,995 endings in the workload, 244 refused at the queue mark, 1,209 trained |
| Spare and decap cells | none | none | none | none | none | 75 spare groups, 975 cells, 126.8 um2, every row point within 22.73 um; 7,402 decaps, 1,521.2 um2 | 75 spare groups, 975 cells, 126.8 um2, every row point within 22.73 um; 8,130 decaps, 1,689.7 um2 | 75 spare groups, 975 cells, 126.8 um2, every row point within 22.73 um (spare map equal to H2's); 8,324 decaps, 1,701.0 um2 |
| Verdict | SIGNOFF PASS | F7, F10 and F13 `--release`: PASS, 32 checks | F8 `--record`: PASS, 31; F9, F10, F13 `--release`: PASS, 32 | E1 `--record`: PASS, 31; F12 `--release`: PASS, 31, `lock` apart: PASS | E2 `--record`: PASS, 31; F12 `--release`: PASS, 31, `lock` apart: PASS | G3 `--record`: FAIL on `rebuilt` alone (kept views of an earlier layout), 30 passed; F15 and F16 `--release`: PASS, 32 checks | G4 `--record`: PASS, 31 checks; F18 `--release`: PASS, 32 checks | G5 `--record`: FAIL on `mutants` and `rebuilt`, 29 passed; F19 `--release`: PASS, 32 checks |

A0's figures come from run F6 on commit 4a827c8, which F7 rebuilt byte for
byte. B0's come from layout B6 and its sign-off run F8 on commit 2ccee4f
(runs/b0.rst). Runs F10 and F13 rebuilt both layouts byte for byte and gave
every figure of the two columns again (runs/release.rst). A0E1's and B0E1's
figures come from runs E1 and E2 (runs/eco1.rst), which the release run F12
rebuilt byte for byte. C0's figures come from run G3, `make signoff
SIGNOFF_FLAGS=--record` in the working build of commit ddc8afc on layout C9
(runs/c0.rst, section 6), which the release runs F15 and F16 rebuilt byte for
byte from clean checkouts of commits 8315660 and fa8127f; its run `sustain`
figure comes from run K2 on commit d8774cd. Release 2.2's figures come from
run G4, `make signoff SIGNOFF_FLAGS=--record` in the working build of commit
19b9745 on layout H2, which the release run F18 rebuilt byte for byte from a
clean checkout of commit 132ffb0, and run `sustain`'s from run K2 (`make
check-sustain` on seeds 1 to 12, commit 1d8613c), recorded in
runs/c0_rate.rst. Release 2.3's figures come from run G5, `make signoff
SIGNOFF_FLAGS=--record` in the working build of commit 2890f17 on layout H3,
whose `scan_en` slacks were read from G5's extraction one corner a session,
and from the release run F19 (mutants and verdict), with runs `sustain` and
`full_table` from `make check-sustain` and probe K3, recorded in
runs/c0_full_table.rst. Figures that
rest on the typical-only SRAM views, IR drop and power among them, are
estimates.

## Release 2.3, C0 laid out again

Release 2.3 is C0 with the accumulation table's allocator mended once more,
laid out again as layout H3. Ports, pins, outline, register map, reset values,
lookup timing, rates, drain, the 96 entries and the 38 macros are release
2.2's. What changes for integration is given in doc/integration.rst, section
15.

Closed:

- No hit update is dropped with the table full in the workload of
  doc/interface.rst, section 3.4. In release 2.2 a free entry ranked ahead of
  the filling term, so where one memory alone had free entries, the usual
  state of a full table that turns over by retirement and replacement, it took
  the new region of every cycle and its write queue dropped hit updates. The
  allocator now passes over a memory whose queue is filling before it prefers
  a free entry, and the new region replaces a generation of another memory
  (doc/plan.rst, section 5.2). In probe K3, 150,000 cycles at 64 and 96
  entries on seeds 1 to 8, release 2.2 dropped hit updates in 78 of 96 runs
  with the table full, up to 16 in a run, and release 2.3 in none of 128, with
  the new region on `acc0` or on a random port. Two other forms of the rank,
  which keep a free entry first for the slot expected to go unused, still
  dropped in 46 and 45 of 64 runs with a random port (runs/c0_full_table.rst,
  section 2).
- The bench's run `full_table` drives one new region a cycle on `acc0` and a
  hit to one of the 15 regions before it on `acc1`, in three rounds of 50,000
  cycles with the table full: no eviction notice, notices `ENTRIES` - 9
  cycles after a region opened, and notices `ENTRIES` cycles after. Each
  round requires `UPDATE_DROPS` 0 and every access counted. `make
  check-sustain` runs it beside `sustain` at 96 and 64 entries on seeds 7, 1
  and 11, and every run passes. On release 2.2's RTL it drops hit updates on
  4 of the 6, and `make check-sustain-bad` requires it to fail on a copy with
  release 2.2's rank (`tests/cases/sustain_free_first.patch`). Both run in CI
  and in `make signoff`.
- The figures of doc/plan.rst, section 14.6, were measured again (run K4). At
  the bench's seed the workload window trains 1,209 generations with 569
  replacements, the final burst of run `allocation` 71, and run
  `region_burst` 65. Sign-off's bench reads 1,212 trainings in the workload
  window against 1,204 in release 2.2, two accesses and one lookup a cycle, a
  lookup timing of 8 cycles and a drain of 32.
- The insertion delay at SS is 364.2 ps, against 377.5 ps in release 2.2, and
  no clock pin is over 380 ps on either edge.
- The documents that stated the limit, Interface sections 3.1 and 3.4,
  Design Plan sections 5.2 and 14.1, Design Review finding F1, the release
  notes and the write queue's comment, state what the design now does. A
  review of the new rank (doc/design_review.rst, findings G1 to G7) found no
  drop in the stated workload and no deadlock.
- Run G5, `make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record
  CHECKS_THREADS=4` on H3, wrote runs/signoff.csv and ended

  ```
  SIGNOFF FAIL pfe-c0 (not signed off): 29 passed; failed: mutants, rebuilt; not applicable: antenna, levels, record
  ```

  `rebuilt` failed since the kept views were still H2's, and `mutants` read
  25 of 30 (83.3%, limit 85%). The new draw's mutant 9 merges `acc0`'s hit
  update into every queued row of memory 1's write queue, and the bench's
  search for a memory in run `meetings` never reached that queue. The run now
  places its regions in all three memories and fills, holds and overflows
  each queue, and fails on `tests/cases/bench_mutant_9.patch`, while the other
  eleven runs print what they printed before. Sign-off run T3 (`--only
  mutants,bench,coverage`) then read 26 of 30 (86.7%) and 20 of 20
  (runs/c0_full_table.rst, section 5).
- Release 2.3 is signed off. Run F19, `make signoff SIGNOFF_JOBS=12
  SIGNOFF_FLAGS=--release CHECKS_THREADS=4` on a clean checkout of commit
  c7ccb42 beside the lock of the specification, with `build/` and `HOME`
  empty, rebuilt H3 to G5's final DEF byte for byte and exited 0 after 4,225 s
  with

  ```
  SIGNOFF PASS pfe-c0: 32 passed; not applicable: antenna, levels
  ```

  lock 2 of 2, rebuilt 11 of 11, frozen 3 of 3, goals 5 of 5, faults 2 of 2,
  mutants 26 of 30 and 20 of 20, and record 39 of 39 items passed, and the
  internal rules, `check-sustain` and `check-sustain-bad`, the equivalence
  proofs and every own check passed (doc/release.rst, section 10). The
  commits after c7ccb42 change documents alone.

Open, with the reason:

- The trainings at the bench's seed are lower in two windows of doc/plan.rst,
  section 14.6: 1,209 against 1,217 in the workload and 65 against 69 in run
  `region_burst`. Over seeds 1 to 12 the workload trains 1,478.3 on average
  against 1,482.8, with differences by seed from -42 to +41, and
  `region_burst` 67.4 against 68.7. The final burst of run `allocation` trains
  more, 71 against 58 and 73.3 against 70.6 on the mean. Sign-off's bench,
  whose simulator draws its own traffic, reads 1,212 workload trainings
  against 1,204, but its final burst of run `allocation` trains 72 against
  85. The stated figures are therefore not all kept. The two forms of the
  rank that keep a free entry first for one slot dropped hit updates (K3).
- A memory whose queue other traffic keeps filling, such as hits in every
  cycle to its older regions, is passed over for as long as that lasts, and
  its free entries wait while other generations are replaced (finding G4).
  Two hits a cycle to regions of one memory whose rows are not queued still
  drop hit updates, whatever the allocator does (finding G6, doc/interface.rst,
  section 3.4).
- With the table full, a generation can end while the other port still hits
  its region, which then opens again, so lookups above one a cycle can be
  dropped (finding G5). Run `full_table` counts them and bounds them.
- Four of the 30 mutants of sign-off's draw survive the bench (86.7%): the
  four that `make check-rules-bad` plants, caught there by their rules and not
  counted by sign-off. One more survivor would take the draw under 85%. Run
  `meetings` finds a memory's regions by random search and gives up after
  1,024 draws, which a correct design can reach on about one seed in nine by
  the search's odds, as before this release.
- Runs `sustain` and `full_table` run outside sign-off, whose bench takes
  twelve runs at most, so sign-off's mutant and coverage checks do not count
  them, and they run on the RTL alone.
- The design elaborates with `ENTRIES` below 64, the least the sizing
  parameter accepts, without an error.

## Release 2.2, C0 laid out again

Release 2.2 is C0 with two faults of release 2.0 mended in its RTL and
constraints and laid out again as layout H2. Ports, pins, outline, register
map, reset values, lookup timing, rates, drain, the 96 entries and the 38
macros are release 2.0's. What changes for integration is given in
doc/integration.rst, section 14.

Closed:

- No hit update is dropped in the workload of doc/interface.rst, section 3.4.
  In release 2.0 the allocator's retire-read terms sent every new region to
  one macro while the next two reads named the other two, and that macro's
  write queue took two rows a cycle and wrote one. The allocator now passes
  over a macro whose queue is filling (doc/plan.rst, section 5.2). The bench's
  run `sustain`, two accesses and one lookup a cycle for 150,000 cycles, drops
  no hit update and counts all 299,999 accesses at 96 and at 64 entries on
  seeds 1 to 12, where release 2.0's RTL dropped 1 to 4 on 6 of 12 seeds at 96
  entries and 8 of 12 at 64 (run K2). `make check-sustain` runs it on three
  seeds at both sizes, and `make check-sustain-bad` sees it fail on the
  allocator without the term. Both run in CI and in `make signoff`.
- The figures of doc/plan.rst, section 14.6, were measured again on the same
  runs and seeds. At the bench's seed the workload window trains 1,217
  generations (1,212 in release 2.0) with 420 replacements (557), run
  `region_burst` is unchanged at 206 endings and 69 trained, lookup timing is
  8 cycles, drain 32, and one lookup a cycle holds.
- `scan_en` is timed. Shift mode leaves it free with its budget of 0 to 5 ns,
  so its paths to the SE pin of every scan flop and the test enable of every
  clock gate are timed, setup and hold, at SS, TT and FF. The layout's hold
  repair frees it too, since on the first layout four short branches missed
  hold in shift by up to 24.1 ps at SS. On H2 its worst hold slack is +52.0 ps
  at FF and its worst setup slack +2,282.4 ps at SS.
- The comment on the burst cap in `pfe_burst_queue` says what the RTL does:
  the cap is read when the issue engine selects a footprint's first pair, up
  to two pairs ahead of the port.
- Run G4, `make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record
  CHECKS_THREADS=4` on H2, exited 0 with

  ```
  SIGNOFF PASS pfe-c0: 31 passed; not applicable: antenna, levels, record
  ```

  the internal rules, `check-sustain` with its planted fault, the equivalence
  proofs with their planted faults, and every own check passed, and it wrote
  runs/signoff.csv.
- Release 2.2 is signed off. Run F18, `make signoff SIGNOFF_JOBS=12
  SIGNOFF_FLAGS=--release CHECKS_THREADS=4` on a clean checkout of commit
  132ffb0 beside the lock of the specification, with `build/` and `HOME`
  empty, rebuilt H2 to G4's final DEF byte for byte and exited 0 after 2,790 s
  with

  ```
  SIGNOFF PASS pfe-c0: 32 passed; not applicable: antenna, levels
  ```

  lock 2 of 2, rebuilt 11 of 11, frozen 3 of 3, goals 5 of 5, faults 2 of 2
  and record 39 of 39 items passed, and the internal rules, `check-sustain`,
  the equivalence proofs and every own check passed (doc/release.rst,
  section 9). The commits after 132ffb0 change documents alone.

Open, with the reason:

- The final burst of run `allocation` trains 58 generations at the bench's
  seed, against 68 in release 2.0. That burst follows a search whose length
  depends on the allocator, so the two are not the same regions, and over
  seeds 1 to 12 it trains 70.6 on average against 67.8. Sign-off's bench,
  whose simulator draws its own workload, reads 1,204 trainings in the
  workload window against 1,214 for release 2.0. The workload's mean over
  seeds 1 to 12 is 1,482.8 against 1,488.2, with 639.8 replacements against
  594.2 (runs/c0_rate.rst, section 2).
- Where one macro alone offers free entries it still takes the new regions,
  since a free entry ranks ahead of the filling term, and its queue drops hit
  updates, as in a full table (doc/design_review.rst, finding F1). Release 2.3
  mends it.
- The insertion delay at SS is 377.5 ps, 2.5 ps under the limit of 380 ps,
  against 349.4 ps for release 2.0. On the falling edge, which no cell of C0
  uses, 229 clock pins read up to 396.8 ps.
- Sign-off's mutant draw moved with the RTL. The control draw catches 19 of
  20 (95%): control mutant 100, entry 64's side kept on slot B's pending
  write, survives the bench and is caught by rule `trained_content` in `make
  check-rules-bad`. The four survivors of the full draw are the mutations that
  `make check-rules` already plants.
- Run `sustain` runs outside sign-off, whose bench takes twelve runs at most,
  so sign-off's mutant and coverage checks do not count it, and it runs on the
  RTL alone.
- The design elaborates with `ENTRIES` below 64, the least the sizing
  parameter accepts, without an error.

## Release 2.1, stepping C1, not made

Release 2.1 was to be the stepping C1, a metal-only change of release 2.0's
C0 on its final layout with its spare cells, at the cause of most
replacements (finding C11). In C1 a lone new region whose own port's offer
holds a generation takes the other port's free entry, where that entry lies
outside the memories of the next two retire reads (doc/plan.rst, section 15).
C1's RTL passes its bench, coverage, mutant, fault and internal-rule checks,
but the change does not fit in metal: the trial layout M1 misses setup at SS
by 1,172.7 ps and the slew limit at 95 pins (run S1), so release 2.1 is not
made. No base layer was changed to make it fit.

C1's metal-only stage starts from the final DEF of release 2.0's C0, whose
digest it checks, and release 2.2 changes that layout. Its scripts and patches
(`eco/c1/`, `flow/eco_c1.tcl`, `tools/pnr_metal.mk`, `tools/synth_patch.tcl`,
`scripts/spare_patch.py`, `signoff/pfe_c1.toml`) stay in the tree, outside
the build and CI, and run at commit d8774cd: `make signoff`, then `make
signoff-c1`, which ends `SIGNOFF OPEN pfe-c1` on the misses that
`signoff/pending` lists. At this commit `make` stops on `STEPPING=c1` and on
C1's targets with that commit. The README of commit d8774cd gives C1's
figures, and runs/c1.rst and doc/release.rst, section 8, its runs.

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
design, bench, mutant and coverage checks, the bench's runs `sustain` and
`full_table` at 96 and 64 entries with their planted faults, synthesis, the layout through detailed
routing and its repair, the early sign-off run, the floorplan and scan check
with its planted fault, sign-off's placement, macro, grid, routing and slack
checks, the pin comparison with B0 (sign-off `frozen`), the spare check with
its planted fault, the equivalence proof and the layout picture. Independent
parts run side by side. CI leaves out the GDS, DRC, LVS, IR drop, power,
crossings and the other sign-off checks after routing, the hand-off views,
the internal rules and the own checks on the layout, which `make signoff`
runs. The whole run took 21 minutes (1,280 s) in a clean clone of commit
cd78e82 with an empty `HOME` and an environment that held only `PATH`, and
passed. The commits after it change documents alone.

`make signoff` rebuilds release 2.3 from a clean checkout. It synthesizes
the RTL, lays out C0 to GDS and writes its hand-off views, runs `make
check-rules`, `make check-rules-bad`, `make check-sustain` and `make
check-sustain-bad`, and then the whole sign-off run, the equivalence proofs
and the own checks of C0. `make views` writes GDS, LEF, Liberty at SS, TT and
FF, netlist, SPEF per corner, DEF, an SDC per mode and corner and the spare
map to `build/views/c0`, and `make views-keep` copies the small ones into
`views/c0`. The releases and their views are listed in doc/release.rst. Other
targets are listed by `make help`.

Required tools: the machine's `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools named in tools/README.rst,
OpenROAD, KLayout, ImageMagick, Verilator and Python 3. The flow reads the
ASAP7 platform under `$FLOW_HOME/platforms/asap7` and merges the GDS with the
Python of `$PYTHON_EXE`, which must hold the KLayout module; `.ci/run` sets
both to this machine's `/opt/orfs/flow` and `/opt/eda/bin/python3` where the
environment leaves them unset.

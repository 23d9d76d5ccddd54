# Kettledrum-SF

Kettledrum-SF is the back-invalidate snoop filter of a multi-logical-device CXL
memory expander, on ASAP7 at 900 MHz. It keeps an inclusive record of every
HDM-DB line that a host caches, for up to 16 logical devices, and sends a
back-invalidate snoop when a line must leave the filter. Eight identical slice
partitions (`sf_slice`, eight 256x64 SRAMs each, on the switched rail VDD_SF)
sit in two mirrored rows around a shared top (`sf_top`, on VDD) that holds the
request distribution, result merge, BISnp arbiter, configuration, power
sequencer and the clamps.

![sf_top routed: eight slices around the spine, signal wiring below the power mesh](doc/images/sf_top_routed.png)
![sf_slice routed: SRAM banks at the far edge, pins on the spine edge](doc/images/sf_slice_routed.png)

The pictures are made by `make picture-routed` and `make picture-slice-routed`
from the layouts of release run r27.

## Release 1.0

**Signed off.** Release 1.0 is commit 2113ed2. From a clean checkout with an
empty build folder, `make signoff SIGNOFF_ARGS=--release` (run r27) built
both levels, their hand-off views and the readback check, and ran the sign-off
command with `--release` at `sf_slice` and at `sf_top`: both said SIGNOFF
PASS, with the die-area goals, the record and, at the top, the levels check.
Of the 37 steps of the run (2 h 20 min), 35 passed, every bad input among
them failing as it must. Two failed on a limit of their own testbench, which
still waited 2,000 cycles for power-on where the clear now takes 2,048: the
four-state power runs of the RTL and of the final netlists.
The limit was raised to the Specification's bound (commit 7cb1fbd, a test
file alone), and both passed on the same build (run r29).

Run r31 repeated the whole `make signoff SIGNOFF_ARGS=--release` from a clean
checkout of commit a1c5948, which holds that fix, and all 37 steps passed:
SIGNOFF PASS at both levels with the goals, the record and the levels check,
and every own check and bad input. Its figures are those of run r27, line for
line. The layouts of runs r22, r23, r27 and r31 are identical (same DEF
checksums), so the DRC draws of run r25 are of the release layouts.

Run r36 repeated it from a clean checkout of commit 7f411ce, which adds
power-offs with lookups and the bound derived again from the RTL (run r32)
and proofs of every surviving mutant (runs r33 and r35), with their bad
inputs. All 53 steps passed, SIGNOFF PASS at both levels with the goals, the
record and the levels check, in 1 h 41 min. The RTL and the layout scripts
are those of release 1.0, the layouts are identical again, and every figure
is that of run r27. The figures below come from run r27 unless a row names
another run.

| level | checks | setup at SS | hold at FF | die | run |
|---|---|---|---|---|---|
| `sf_slice` | SIGNOFF PASS, 29 checks | +101.5 ps | +14.0 ps | 112.482 x 180.09 um, 20,257 um2 (goal 20,300) | r27, r31 (a1c5948), r36 (7f411ce) |
| `sf_top` | SIGNOFF PASS, 30 checks, levels on the slice run | +72.6 ps | +14.8 ps | 500.418 x 419.31 um, 209,830 um2 (goal 210,000) | r27, r31 (a1c5948), r36 (7f411ce) |

## Targets

| target | limit | measured | run |
|---|---|---|---|
| setup at SS (0.63 V, 100 C), slice | slack >= 0 | +101.5 ps, every mode | r27 |
| hold at FF, slice | slack >= 0 | +14.0 ps, every mode | r27 |
| setup at SS, top | slack >= 0 | +72.6 ps, every mode | r27 |
| hold at FF, top | slack >= 0 | +14.8 ps, every mode | r27 |
| setup and hold across both levels, flat | slack >= 0 | +72.9 ps at SS, +14.5 ps at FF (+107.2 ps setup and +14.5 ps hold on paths across the slice boundary) | `make flat-timing`, r27 |
| SLVT share | at most 32% of instances | 0% at each level and in total (RVT and LVT only) | `make check-vt`, r27 |
| static IR drop in the storm, slice | 0.6% (its share of 3% at 1.25 x storm power) | VDD 0.34%, VSS 0.36% | r27 |
| static IR drop in the storm, top | 1.8% on each net | VDD 0.20%, VDD_SF 1.53%, VSS 1.02% | r27 |
| static IR drop in the BIST march and its clear, both levels | 3% on each rail | VDD_SF 0.51% + 1.81% = 2.32% (VSS 0.55% + 1.20% = 1.75%) | `make march-ir`, r27 |
| lookup latency, unloaded | at most 12 cycles | 10 cycles | bench `test=latency`, r27 |
| evictions per slice per 1,000 cycles | at least 80 (one per 12.5 cycles) | 85 | bench `test=storm`, r27 |
| tracker match and hold decision | one cycle | one cycle (edge 5 of the pipeline) | bench `test=replay`, `test=held_again` |
| slice outputs through clamps | every output | 840 of 840, each gate on its clamp's enable (scan outputs on `test_mode`) | `make check-clamps`, r27 |
| four-state run of the final netlists through drain, power-off, traffic, power-up and clear | no top output unknown | 6,154 cycles, 84 results right, 0 unknown | `make fourstate-netlist`, r29 |
| slice outline | 53% utilization, about 1.6:1, at most 20,300 um2 | 112.482 x 180.09 um, 20,257 um2, 52.6% in sign-off's count (52.3% by `make check-util`) | r27 |
| die | eight slices, channels of at most 12 um, 50 um spine, at most 210,000 um2 | 500.418 x 419.31 um, 209,830 um2, channels 11.934 um | r27 |
| slice scan chains | four balanced chains | four chains of 1,594, 1,594, 1,594 and 1,592 flops, non-inverting | `make scan-shift-slice`, r27 |
| SRAM power, accessed every cycle | 2.0 mW a macro (estimate) | 2.72 mW a macro (1.36 times), typical-only view | `make sram-power`, r27 |
| slice size | about 25,000 instances (estimate) | 28,863 cells at synthesis, 33,308 placed | r27 |
| top size | about 15,000 instances (estimate) | 16,510 cells at synthesis, 23,793 placed | r27 |
| whole block | about 215,000 placed instances (estimate) | 247,326 cells over both levels in sign-off's count, 290,257 placed | r27 |

Figures come from the runs named, listed in `runs/runs.csv` with the commit
that each run built, and a short record of each run that decided something.

## The project's own checks

These cover what the sign-off command does not measure. `make signoff` runs
each, and each was seen to fail on a bad input from `tests/cases/` (the
targets named in `scripts/signoff.sh` that must fail).

| check | make target | result | run |
|---|---|---|---|
| hand-off views read back as integration reads them | `handoff-check` | 27 view comparisons, 3 access routes with 0 violations, 12 GDS comparisons, 0 failed | r27 |
| scan shift through every chain of the final netlists | `scan-shift-slice`, `scan-shift-top` | 4 chains and 6,374 flops in the slice, 36 chains and 54,788 flops in the top with its slices, no mismatch | r27 |
| four-state run of the final netlists | `fourstate-netlist` | 0 unknown; results and snoops right (failed in r27 on its own testbench's power-on limit, repeated after the fix) | r29 |
| four-state reset and power runs of the RTL | `fourstate-rtl`, `fourstate-power-rtl` | 0 unknown (the power run repeated as the netlist's) | r27, r29 |
| flat timing, both netlists with each slice's SPEF by instance path, SS and FF, every mode | `flat-timing` | pass, figures in the table above | r27 |
| SLVT share per level and in total | `check-vt` | 0% at each level and in total (RVT and LVT only) | r27 |
| slice utilization within one point of 53% | `check-util` | 52.3% | r27 |
| every slice output through a clamp | `check-clamps` | 840 of 840, each gate on its clamp's enable (scan outputs on `test_mode`) | r27 |
| SRAM power against 2.0 mW | `sram-power` | 2.72 mW a macro (1.36 times) | r27 |
| power-off time against the Specification's bound | `power-off-bound` | fifteen power-offs, five with the request ports idle and ten with lookups during the sweep, each within the bound (48,867 cycles against 92,929 for a full filter, random lookups and a slow host) | r32, r36 |
| BIST finds exactly the SRAM with a stuck cell, one in each bank | `bist-stuck` | pass | r27 |
| IR drop in the march and its clear, both levels together | `march-ir` | VDD_SF 2.32%, VSS 1.75%, VDD 0.18%, each at most 3% (the top's own check reads 1.81% against its storm share of 1.8%; see Open) | r27 |
| proofs of the mutants that the bench can't see, and of their conditions | `mutant-proofs` | pass: slice 94 and top 98 (run r26), the condition of top 98 (run r33), top 8, 31, 92 and 93 and slice 30 and 93 (run r35), the clear's order for slice 30 (run r39) | r36, r39 |
| DRC windows that sign-off's draws covered | `drc-windows` | 0 markers in every draw: eight draws drew 122 of the slice's 228 windows, five drew 1,203 of the top's 2,142 | r25, r40 |

## Closed

- Specification (`doc/plan.rst`, `doc/interface.rst`), the review table
  (`doc/design_review.rst`) with findings R1 to R15 and S1 to S6 and the test
  or run that covers each, integration notes (`doc/integration.rst`), and the
  protocol models (`make model`), which pass with every rule on.
- RTL of both levels and the self-checking testbench with its reference
  model. Sign-off's bench, coverage, mutants and gate-level simulation pass at
  both levels, and the function checks run in CI.
- Constraints for both levels and every mode, each timing exception with its
  reason.
- Both levels routed to GDS at the 53% outline, with scan, clock trees, the
  VDD_SF grid of the slice and the split M8 and M9 mesh of the top fed at the
  bumps, a post-route ECO stage that logs what it changed, and the top's
  floorplan reading its power domains, supplies and isolation from the UPF.
- The clear and the BIST march take a slice's SRAMs in turn, one a cycle: with
  every SRAM busy they put 4.46% on the switched rail (run r21), now 2.32%
  (run r24).
- Hand-off views (`make handoff`): GDS, LEF with open pins, Liberty at SS, TT
  and FF (each corner written in a session of its own), routed and synthesized
  netlists, SPEF, mode SDCs and the UPF of both levels, with a manifest of
  checksums and the run that made them; `make handoff-check` reads them back.
- `make signoff` builds both levels from a clean checkout, runs the sign-off
  command at each and every own check, and checks that each bad input still
  fails. Release 1.0 is its run r27 with `--release`, and run r36 passed
  all 53 steps of `make signoff` at commit 7f411ce. Ten steps added since
  (the clear-order proof and its nine bad inputs) ran on their own in run
  r39.

## Open

No sign-off item is open (there is no `signoff/pending`), and `flow/pending`
lists no miss of the floorplan and scan targets. What is open lies outside
the sign-off command:

- Sizes above the requirements' estimates: the slice has 33,308 placed cells
  against about 25,000 and the top 23,793 against about 15,000, so the
  outlines are larger than the architecture's first 105 x 168 um and 470 x
  395 um. Nothing was padded or cut.
- SRAM power at every-cycle access is above the requirements' 2.0 mW by the
  kit's view, and that view charges no internal energy to the address and data
  pins (about 0.8 mW more). SRAM timing and power in every figure rest on the
  kit's typical-only view and are estimates.
- In the march a slice draws 1.18 times its storm power, mostly in registers
  that load every cycle, so the top's own IR check in the march run reads
  1.81% on VDD_SF against the 1.8% share that was set for the storm. The
  requirement (3% over both levels, at up to 1.25 times the storm's power) is
  met; loading the bank ports only for the SRAM in turn would take the march
  below the storm, and is not done.
- UPF: the three supply regions stay hand-drawn (the router's reader gives a
  domain one rectangle), it inserts no isolation (the clamps are AND2 cells,
  which `make check-clamps` checks), and the slice's own UPF is read by no
  tool.
- DRC: sign-off draws a fifth of the die's 10 um windows, favouring those with
  more wires. With further draws, 122 of the slice's 228 windows (eight draws)
  and 1,203 of the top's 2,142 (five draws) were checked, with no marker (runs
  r25 and r40), and the rest was not. At the slice the last draws added three
  windows each, and 61 of the 106 never drawn lie mostly over the SRAM
  macros, which the deck takes as their pins alone.
- Mutants that survive the sign-off command's check have proofs, some of
  them conditional. Slice 94 is proved equal at the slice's outputs, top 98 at
  the tag path under the rule that no stall follows a sweep grant (run r26),
  a rule proved in every slice of the top (run r33), and top 8 at the top's
  ports and top 31 with its condition proved (run r35). Top 92 and slice 30
  and 93 are proved equal under conditions on their surroundings that are
  argued from the RTL, not proved: invalid entries stay all zeros, the clear
  follows a quiet cycle, and the sequencer reads `idle` only after the drain.
  `make mutant-proof-clear-order` proves the quiet cycle in the slice under
  the sequencer's port order, and that order from the sequencer for slice 0
  (runs r37 and r39). What stays argued of that condition is the request rule
  (no request reaches a slice between a reset or BIST start and the end of
  the next clear, which rests on the sequencer's drain count) and the top's
  wiring of those ports, which the proof models for slice 0 only.
  Top 93 changes the order of the clear's steps, which the Specification does
  not define; a proof that the clear writes every step once stands in its
  place and passes for the mutant too. The invariant proofs start with every
  register at 0, and the condition proof models the clock gate from the
  kit's Liberty. Top 8 is equal at the RTL's ports only because the slice
  RTL ties its scan outputs low: once scan is inserted, it would block chain 2
  of slice 5 in test mode, and the scan shift run of the final netlists, which
  would see that, is not run on mutants. The message of commit 4457e4b says that its bench test
  catches slice survivor 94; it catches a sweeper without any reset, a
  stronger edit.
- With both result streams busy, port-to-port latency is 11 to 12 cycles;
  the 12-cycle limit is for an unloaded filter, where it is 10.
- The power-off bound's longest set visits (11 cycles for an empty set, 12
  beyond its entries for an occupied one) and its waits behind earlier
  results (90 cycles in the slice, 11 at the BISnp arbiter) are derived from
  the RTL. No run reached them (10, 10, 47 and 9 at most).
- The power-off bound was exceeded with lookups during the sweep (14,137
  cycles against 14,003, run r32) and was derived again, which nearly doubles
  it for a full filter (92,929 cycles with a slow host). Most of the increase
  comes from the BISnp arbiter, which holds a BISnp behind every result of its
  slice then in the top, later ones included. Holding it only behind results
  older than its own entry would shorten power-off under load; that RTL change
  is not made. The bench's lookups come from `$random` with a seed, whose
  sequence differs between simulators, so a Verilator build of the same
  power-offs runs other lookups and measures other times (10,423 against
  19,478 in one case, both within the bound).

## RTL freeze

The RTL was frozen at commit df43f49 and changed once since, with a report as
the reason: the clear and the BIST march take the SRAMs in turn (commit
e8b07c6, the IR drop of run r21). Runs r22 to r27 were made on it.

## Using it

The project needs the sign-off command `signoff` and the tools named in
`tools/README.rst` (synthesis, place and route, simulation and equivalence),
all installed on the machine.

- Test command (CI): `bash .ci/run`, which runs `make ci` (17 to 22 minutes, runs r30, r38 and r41):
  sign-off's lock, design, bench, mutants and coverage checks at both levels,
  the slice flow through global placement with its layout and target checks,
  equivalence of that netlist with the RTL, and `signoff run --early` at both
  levels.
- `make signoff`: both levels from a clean checkout to GDS and the hand-off
  views, the sign-off command at each level and every own check
  (1 h 41 min on 15 cores for run r36). `SIGNOFF_ARGS=--release` applies the release
  bars, and `HANDOFF_RUN=NAME` names the run in the manifest.
- `make handoff`: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, mode
  SDCs and UPF of both levels in `build/handoff/`, with `MANIFEST.tsv`.
- `make handoff-check`: the hand-off views read back, routed to and compared
  (about half a minute).
- `make slice-final`, `make top-final`: the layouts, each stage saved and
  rerun only when the content of its inputs changes.
- `make march-ir`, `make drc-windows`, `make mutant-proofs`: the march IR
  sum, the DRC windows of sign-off runs, the mutant proofs.
- `make model`: the protocol models (outside CI).

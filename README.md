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

The picture is made by `make picture-routed` from the routed top of run r18.

**Both levels pass the sign-off command in full.** The slice's run r17 and
the top's run r18 say SIGNOFF PASS, the top's with the levels check that
reads r17, and every own check below passes on the same netlists and layouts
(RTL of commit df43f49, run r19). These runs were made level by level from an
empty build folder; one `make signoff` run of the whole, which is the
project's sign-off, has not been made yet. Misses of
estimates and targets outside the sign-off command are listed under Open.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| setup at SS (0.63 V, 100 C), slice | slack >= 0 | +99.2 ps, every mode | r17 |
| hold at FF, slice | slack >= 0 | +13.4 ps, every mode | r17 |
| setup at SS, top | slack >= 0 | +69.0 ps, every mode | r18 |
| hold at FF, top | slack >= 0 | +14.9 ps, every mode | r18 |
| setup and hold across both levels, flat | slack >= 0 | +63.2 ps at SS, +13.3 ps at FF (+29.3 ps on paths into a slice) | `make flat-timing`, r19 |
| SLVT share | at most 32% of instances | 0% at each level and in total (RVT and LVT only) | `make check-vt`, r19 |
| static IR drop, slice | 0.6% at storm power (its share of 3% at 1.25 x storm power) | 0.509% | r17 |
| static IR drop, top | 1.8% at storm power, each net | VDD 0.22%, VDD_SF 1.55%, VSS 0.88% | r18 |
| lookup latency, unloaded | at most 12 cycles | 10 cycles (`FIGURE lookup_latency_cycles 10`) | bench `test=latency`, r18 |
| evictions per slice per 1,000 cycles | at least 80 (one per 12.5 cycles) | 85 (`FIGURE slice_evictions_per_kcycle 85`) | bench `test=storm`, r18 |
| tracker match and hold decision | one cycle | one cycle (edge 5 of the pipeline) | bench `test=replay`, `test=held_again` |
| slice outputs through clamps | every output | 840 of 840, each gate on its clamp's enable (scan outputs on `test_mode`) | `make check-clamps`, r19 |
| four-state run of the final netlists through drain, power-off, traffic, power-up and clear | no top output unknown | 3,294 cycles, 84 results right, 0 unknown | `make fourstate-netlist`, r19 |
| SRAM power, accessed every cycle | 2.0 mW a macro (estimate) | 2.73 mW a macro (2.65 to 2.85), typical-only view | `make sram-power`, r19 |
| slice utilization | 53% | 51.1% of the outline (51.5% in sign-off's count) | `make check-util`, r19 |
| slice scan chains | about 1,500 flops each, four a slice | 1,589 to 1,590 | `make scan-shift-slice`, r19 |
| slice size | about 25,000 instances (estimate) | 29,154 cells at synthesis, 33,915 placed | r17 |
| top size | about 15,000 instances (estimate) | 16,509 cells at synthesis, 23,555 placed | r18 |
| whole block | about 215,000 placed instances (estimate) | 249,653 cells over both levels in sign-off's count | r18 |

Figures come from the runs named, listed in `runs/runs.csv` with the commit
that each run built, and a short record of each run that decided something.

## The project's own checks

These cover what the sign-off command does not measure. Each was seen to fail
on a bad input from `tests/cases/` (the targets ending in `-bad`, and the
others named in `scripts/signoff.sh`).

| check | make target | result | run |
|---|---|---|---|
| scan shift through every chain of the final netlists | `scan-shift-slice`, `scan-shift-top` | 4 chains and 6,359 flops in the slice, 36 chains and 54,668 flops in the top with its slices, no mismatch | r19 |
| four-state run of the final netlists | `fourstate-netlist` | 0 unknown; results and snoops right | r19 |
| four-state reset and power runs of the RTL | `fourstate-rtl`, `fourstate-power-rtl` | 0 unknown | r19 |
| flat timing, both netlists with each slice's SPEF by instance path, SS and FF, every mode | `flat-timing` | pass, figures in the table above | r19 |
| SLVT share per level and in total | `check-vt` | 0% | r19 |
| slice utilization against 53% | `check-util` | 51.1%, within 3 points | r19 |
| every slice output through a clamp | `check-clamps` | 840 of 840 | r19 |
| SRAM power against 2.0 mW | `sram-power` | 2.73 mW, 1.36 times the estimate | r19 |
| power-off time against the Specification's bound | `power-off-bound` | five fills, each within the bound (32,824 cycles against 42,675 for a full filter and a fast host) | r19 |
| BIST finds exactly the SRAM with a stuck cell | `bist-stuck` | pass | r19 |

## Closed

- Specification (`doc/`), review table with findings R1 to R15 and S1 to S6,
  and the protocol models (`make model`), which pass with every rule on.
- RTL of both levels and the self-checking testbench with its reference
  model. Sign-off's bench, coverage (98.6% of lines and 97.2% of branches at
  the slice, 98.8% and 97.4% at the top), mutants and gate-level simulation
  pass at both levels, and coverage is part of CI.
- Constraints for both levels and every mode, each timing exception with its
  reason.
- Both levels routed to GDS, with scan, clock trees, the VDD_SF grid of the
  slice and the split M8 and M9 mesh of the top fed at the bumps. Slice: run
  r17. Top: run r18. DRC, LVS, routing, IR drop, power and every timing
  check pass in sign-off.
- Hand-off views (`make handoff`): GDS, LEF, Liberty at SS, TT and FF, each
  corner written in a session of its own from constraints without driving
  cells, routed and synthesized netlists, SPEF, mode SDCs and the UPF of both
  levels (`power/`), with a manifest of checksums and the run that made them.
  `make handoff-check` reads them back as integration does and compares them.
- `make signoff` rebuilds both levels from a clean checkout, runs the
  sign-off command at each and every own check, and checks that each bad
  input still fails.

## Open

Open sign-off items are listed in `signoff/pending` while there are any, and
the known misses of the floorplan and scan targets in `flow/pending`.

- Sizes above the requirements' estimates. The slice is 33,915 placed cells
  against about 25,000 and the top 23,555 against about 15,000, so the
  outlines grew: slice 114.3 x 182.8 um and die 507.4 x 424.7 um, against the
  architecture's 105 x 168 um and 470 x 395 um. Nothing was padded or cut.
- The slice's four scan chains hold 1,589 to 1,590 flops against about 1,500,
  because the slice has 6,359 registers and the chain count is fixed
  (`flow/pending`).
- SRAM power at every-cycle access is 2.73 mW a macro by the kit's view,
  above the requirements' estimate of 2.0 mW; the address and data pins'
  internal energy is not counted in that view, which would add about
  0.8 mW. Sign-off's power and IR analysis use the view with the storm's
  activity. The clear after power-up and BIST access every SRAM each cycle
  and are not covered by the IR analysis.
- Mutants that survive change nothing that the Specification defines at the
  ports: slice 30, 94 and 95, and top 32, 92 and 97, with the reasons in run
  r16's record, and top 8 (run r18), which inverts test_mode at one scan
  output gate, where the slice's RTL drives a constant. The last two
  survivors that slowed the sweeper are caught since commit 2a62f62 (run r20,
  slice 29 of 30 and 18 of 20).
- The UPF is read by no tool of the flow (the router's reader takes only a
  subset of its commands) and has not been checked against the netlists.
- DRC: sign-off runs the deck on a drawn fifth of the die's 10 um windows
  (439 of 2,193 at the top, 46 of 228 at the slice); the rest was not
  checked.
- With both result streams busy, port-to-port latency is 11 to 12 cycles;
  the 12-cycle limit is for an unloaded filter, where it is 10.
- The power-off bound's allowances for lost bank cycles and the set
  interlock are derived from the RTL and not measured.
- SRAM timing and power in every figure rest on the kit's typical-only view
  and are estimates.

## RTL freeze

The RTL was frozen at commit df43f49. The runs r17 and r18 and every own
check were made on it. Since the freeze, an RTL change needs a reason from a
report, a review or a failing test. The last two changes before it came from
runs: the reset synchronizer's bypass in kit cells (commit 8add935, the reset
crossing of run r14) and the scan output gates (commit df43f49, the four-state
run of run r16's netlists).

## Using it

The project needs the sign-off command `signoff` and the tools named in
`tools/README.rst` (synthesis, place and route, simulation and equivalence),
all installed on the machine.

- Test command (CI): `bash .ci/run`, which runs `make ci` (about 20 minutes):
  sign-off's lock, design, bench, mutants and coverage checks at both levels,
  the slice flow through global placement with its layout and target checks,
  equivalence of that netlist with the RTL, and `signoff run --early` at both
  levels.
- `make signoff`: both levels from a clean checkout to GDS and the hand-off
  views, the sign-off command at each level and every own check (about three
  hours).
- `make handoff`: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, mode
  SDCs and UPF of both levels in `build/handoff/`, with `MANIFEST.tsv`.
- `make handoff-check`: the hand-off views read back, routed to and compared
  (about half a minute).
- `make slice-final`, `make top-final`: the layouts, each stage saved.
- `make model`: the protocol models (outside CI).

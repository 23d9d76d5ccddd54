# Kettledrum-SF

Kettledrum-SF is the back-invalidate snoop filter of a multi-logical-device CXL
memory expander, on ASAP7 at 900 MHz. It keeps an inclusive record of every
HDM-DB line that a host caches, for up to 16 logical devices, and sends a
back-invalidate snoop (BISnp) when a line must leave the filter. Eight
identical slice partitions (`sf_slice`, eight 256x64 SRAMs each, on the
switched rail VDD_SF) sit in two mirrored rows around a shared top (`sf_top`,
on VDD) that holds the request distribution, result merge, BISnp arbiter,
configuration, power sequencer and the clamps.

![sf_top routed: eight slices around the spine, signal wiring below the power mesh](doc/images/sf_top_routed.png)

The picture is the routed top of release 1.0 (`make picture-routed`, run r27).
The Specification (`doc/plan.rst`) holds the slice's picture.

## Targets

| target | limit | release 1.0 (runs r27 and r55) | release 1.1 (runs r54 and r55) |
|---|---|---|---|
| setup at SS (0.63 V, 100 C), every mode | slack >= 0 | slice +101.5 ps, top +72.6 ps | slice +32.8 ps, top +29.4 ps |
| hold at FF, every mode | slack >= 0 | slice +14.0 ps, top +14.8 ps | slice +14.0 ps, top +14.8 ps |
| setup and hold across both levels, flat (`make flat-timing`) | slack >= 0 | +72.9 ps at SS, +14.5 ps at FF | +7.9 ps at SS, +15.2 ps at FF |
| SLVT share | at most 32% of instances | 0% (RVT and LVT only) | 0% (RVT and LVT only) |
| static IR drop in the storm, slice | 0.6% (its share of 3% at 1.25 x storm power) | VDD 0.34%, VSS 0.36% | VDD 0.34%, VSS 0.36% |
| static IR drop in the storm, top | 1.8% on each net | VDD 0.20%, VDD_SF 1.53%, VSS 1.02% | VDD 0.20%, VDD_SF 1.55%, VSS 1.04% |
| static IR drop in the BIST march and its clear, both levels (`make march-ir`) | 3% on each rail | VDD_SF 0.51% + 1.81% = 2.32% | VDD_SF 0.51% + 1.83% = 2.34% (run r55) |
| lookup latency, unloaded | at most 12 cycles | 10 cycles | 10 cycles |
| evictions per slice per 1,000 cycles, measured with each stream taking the slices in turn; with random slices a full request queue stalls its stream, and a slice makes about 72 to 78 | at least 80 | 85 | 84 |
| BISnp wait after its last earlier result is accepted (release 1.1 goal) | at most 6 cycles | not bounded (held behind later results too) | 6 cycles with earlier results still in the slice when the victim is chosen, 3 with all of them in the top (`test=stray`) |
| power-off time, full filter, slow host (H = 400) | the Specification's bound | 48,867 cycles (bound 92,929, run r32) | 48,399 cycles (bound 76,545) |
| slice outputs through clamps (`make check-clamps`) | every output | 840 of 840 | 840 of 840 |
| four-state run of the final netlists through drain, power-off, traffic, power-up and clear | no top output unknown | 0 unknown, 84 results right (r29) | 0 unknown, 84 results right |
| scan shift through every chain of the final netlists | every chain | 36 chains, 54,788 flops, 0 mismatches | 36 chains, 55,444 flops, 0 mismatches |
| slice outline | 53% utilization, at most 20,300 um2 | 112.482 x 180.09 um, 20,257 um2, 52.3% | same outline, 53.2% |
| die | at most 210,000 um2 | 500.418 x 419.31 um, 209,830 um2 | same die and slice places |
| SRAM power, accessed every cycle | 2.0 mW a macro (estimate) | 2.72 mW a macro | 2.72 mW a macro |
| slice size | about 25,000 instances (estimate) | 28,863 cells at synthesis | 30,400 cells at synthesis, 2,268 cells added and 586 removed by the ECO |
| top size | about 15,000 instances (estimate) | 16,510 cells at synthesis | 16,484 cells at synthesis, 1,050 cells added and 572 removed by the ECO |

Figures come from the runs named, listed in `runs/runs.csv` with the commit
that each run built (run r55 built commit deb3662); `runs/history.rst` tells
how both releases got there.

## Releases

**Release 1.0: signed off.** Commit 2113ed2. From a clean checkout,
`make signoff SIGNOFF_ARGS=--release` gave SIGNOFF PASS at `sf_slice` (29
checks) and `sf_top` (30 checks, with the levels check), and every own check
passed (runs r27 and r29). Runs r31, r36, r45 and r47 repeated it from clean
checkouts with byte-identical layouts. Its RTL and layout scripts are frozen:
`make signoff` still rebuilds it with the DEF checksums of runs r22 and r23.
Its top's func and bist modes now leave the clamp enables and the slice
clock-gate enables free, as they switch in every power sequence. Under those
modes, run r55 (a clean checkout of commit deb3662) gave SIGNOFF PASS under
`--release` at `sf_slice` (29 checks) and `sf_top` (30 checks) on the same
layouts, with the slacks of run r27 and 16 more timed endpoints.

**Release 1.1: signed off.** Commit deb3662, run r55. It holds a BISnp at
the arbiter for the earlier results of its slice alone (Specification, BISnp
wait in release 1.1), as a functional ECO on release 1.0's routed databases:
the patches in `eco/`, then `make eco`. A new tracker entry counts only the
results already queued (design review U5), and the arbiter may grant a BISnp
in its first cycle and sends it straight to the port register when nothing
waits there (U6), so that the BISnp wait goal of at most 6 cycles is met
where it is longest. From a clean checkout of deb3662, `make signoff
SIGNOFF_ARGS=--release HANDOFF_RUN=r55 ECO_HANDOFF_RUN=r55` (run r55) gave
SIGNOFF PASS at `sf_slice_eco` (30 checks) and `sf_top_eco` (31 checks, with
the levels check), with every own check of release 1.1 on its final netlists
and patched RTL passing and each bad input failing as it must. Its hand-off
set (`make handoff-eco`) names commit deb3662 and run r55. Earlier release
1.1 layouts (commits 4c249c9 and 95584e6) are superseded: the first counted
the allocating lookup's own result as earlier, the second missed the wait
goal at 8 cycles.

## Closed

- Specification, interface, integration notes and the design review (`doc/`),
  with findings R1 to R15, S1 to S6 and, for release 1.1, U1 to U7, each
  with the test or run that covers it; the protocol models pass with every
  rule on (`make model`).
- RTL and self-checking testbench of both levels; the sign-off command's
  bench, coverage, mutants and gate-level simulation pass, and its function
  checks of both releases run in CI.
- Both levels of release 1.0 routed to GDS at the 53% outline with scan,
  clock trees, power grids and the UPF-driven top floorplan, signed off at
  their targets, with hand-off views that are read back.
- Release 1.1: plan, review rows, models, bench patch and power-off bound
  (76,545 cycles for a full filter with a slow host, against 92,929), run
  r42; the ECO stage and both ECO configurations, with ports, pins, outline
  and the top's clock tree unchanged, run r43; with the mended entry count,
  the ECO rebuilt from a clean checkout with every own check on its final
  netlists and its hand-off set read back, run r50; with the BISnp wait goal
  met, SIGNOFF PASS under `--release` at both ECO configurations and both
  release 1.0 levels from a clean checkout, run r55.
- The proofs of the mutants that the bench can't see run on both releases'
  RTL (`make mutant-proofs`, `make mutant-proofs-eco`), and the slice's ECO
  survivor 111 of run r43 has a bench case that fails on it.

## Open

- Sizes above the requirements' estimates (33,308 placed cells in a slice,
  23,793 in the top, release 1.0); nothing was padded or cut.
- SRAM power at every-cycle access is 2.72 mW a macro against the 2.0 mW
  estimate, from the kit's typical-only view.
- In the march the top's own IR check reads VDD_SF 1.81% (release 1.0) and
  1.83% (release 1.1) against its 1.8% share of the storm's budget; the
  requirement over both levels (3%) is met.
- UPF: the supply regions are drawn by the floorplan, and the clamps are
  checked by `make check-clamps`, because the router's reader serves neither.
- DRC beyond sign-off's own draws covers 122 of 228 slice windows and 1,203
  of 2,142 top windows of release 1.0 (runs r25 and r40). Release 1.1's
  current layouts have sign-off's own draws alone (429 of 2,142 top windows,
  run r55); the further draws of runs r46 and r49 were on its layouts of
  commit 4c249c9.
- The ECO's netlist comparison pairs nets by random simulation. On 4,096
  patterns it once paired two nets of the top that differ only in a rare
  input combination; the top now compares on 32,768, and only the
  equivalence proofs of both ECO netlists (run r55) stand behind the patch.
- Surviving mutants rest on proofs, some under argued conditions, and the
  mutants check draws differently from run to run, so a draw may leave a
  mutant that no earlier draw made.
- With both result streams busy every cycle the latency is 10 to 16 cycles,
  mostly 13 (10 unloaded, against 12).
- The BISnp wait of 6 cycles is measured by test=stray on slices 0 and 5
  only, in the cases that the Specification names (BISnp wait in release
  1.1); it meets the goal with no cycle to spare.
- Release 1.1: setup slack falls to +32.8 ps at the slice and +29.4 ps at
  the top, +17.7 ps across the slice edge in flat timing, the top's wire
  length grows by 6% and the slice's by 26%, two slice scan chains
  invert, one full slice sweeping alone without lookups takes 8,255 cycles
  where release 1.0 took 6,196, the message model runs with four requests,
  and the bench leaves the sweeper's BISnps unchecked against earlier
  results (runs r42, r50, r54 and r55).

## Using it

The project needs the sign-off command `signoff` and the tools named in
`tools/README.rst` (synthesis, place and route, simulation and equivalence),
all installed on the machine.

- Test command (CI): `bash .ci/run`, which runs `make ci` (about 20 minutes):
  sign-off's lock, design, bench, mutants and coverage checks at both levels,
  the lock, design and bench checks of both release 1.1 configurations on the
  patched sources, the slice flow through global placement with its checks
  and equivalence, and `signoff run --early` at both levels.
- `make signoff`: release 1.0 from a clean checkout to GDS and its hand-off
  views, then the release 1.1 ECO with its hand-off set; the sign-off command
  at both levels and both ECO configurations runs beside every own check of
  both releases (about three and a half hours at the default of six cores a
  run, run r47; run r50 built both releases in 14 minutes).
  `SIGNOFF_ARGS=--release` applies the release bars; `HANDOFF_RUN=NAME` and
  `ECO_HANDOFF_RUN=NAME` name the runs in the manifests. The sign-off command
  writes the record (`--record`) only in a run without `--release`.
- `make handoff`, `make handoff-eco`: the hand-off views of release 1.0
  (`build/handoff/`) and of release 1.1 (`build/eco/handoff/`), each with
  `MANIFEST.tsv`; `make handoff-check` and `make handoff-check-eco` read them
  back.
- `make eco`: release 1.1's ECO on release 1.0's routed databases: the patch
  in `eco/` applied to copies of the sources, synthesis, the netlist
  comparison, then edit, placement, scan chains, repair of the new logic,
  incremental routing, extraction, the post-route repair, GDS and the change
  check, each step saving its database (about 3 minutes).
- `make slice-final`, `make top-final`: release 1.0's layouts, each stage
  rerun only when the content of its inputs changes.
- `make model`, `make power-off-bound`, `make march-ir`, `make drc-windows`,
  `make mutant-proofs`, `make mutant-proofs-eco`: the protocol models, the
  power-off runs, the march IR sum, the DRC windows of sign-off runs and the
  mutant proofs on release 1.0's and release 1.1's RTL.

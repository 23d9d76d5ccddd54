# Kettledrum-SF

Kettledrum-SF is the back-invalidate snoop filter of a multi-logical-device CXL
memory expander, on ASAP7 at 900 MHz. It keeps an inclusive record of every
HDM-DB line that a host caches, for up to 16 logical devices, and sends a
back-invalidate snoop when a line must leave the filter. Eight identical slice
partitions (`sf_slice`, eight 256x64 SRAMs each, on the switched rail VDD_SF)
sit in two mirrored rows around a shared top (`sf_top`, on VDD) that holds the
request distribution, result merge, BISnp arbiter, configuration, power
sequencer and the clamps.

![sf_top placed: eight slices around the spine](doc/images/sf_top.png)
![sf_slice placed: two SRAM banks away from the pin edge, logic in the pin half](doc/images/sf_slice.png)

The pictures are made by `make pictures` from the placed databases of runs r08
and r09 (RTL of commit 199aec0).

**The design is not signed off.** Both levels are routed to GDS at full size
and have had a full sign-off run. The slice's passed 25 checks and failed
two, gate-level simulation and mutants (run r10), which pass since in runs of
those checks alone (r12, r13). The top's failed slack in shift mode and one
crossing, and its DRC had not finished (run r14). What is closed and
what is open is listed below. Each figure names its run, and
`runs/runs.csv` gives the commit that each run built.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| setup at SS (0.63 V, 100 C), slice | slack >= 0 | +99.2 ps in sign-off (all modes) | r10 |
| hold at FF, slice | slack >= 0 | +13.4 ps in sign-off (all modes) | r10 |
| setup at SS, top | slack >= 0 | +65.6 ps after routing in the functional modes; shift mode misses on the clk_pm chain's scan ports (-1.44 ns) | r14 |
| hold at FF, top | slack >= 0 | +14.7 ps after routing | r14 |
| SLVT share | <= 32% of instances | 0% at both levels (RVT and LVT only) | r10, r09 |
| static IR drop, slice | 0.6% at storm power (3% at 1.25 x storm power, shared with the top) | 0.509% | r10 |
| static IR drop, top | 1.8% at storm power | VDD 0.26%, VDD_SF 1.55%, VSS 0.88% | r14 |
| lookup latency, unloaded | <= 12 cycles | 10 cycles (`FIGURE lookup_latency_cycles 10`) | bench `test=latency` |
| evictions per slice per 1,000 cycles | >= 80 | 85 (`FIGURE slice_evictions_per_kcycle 85`) | bench `test=storm`, r07 |
| tracker match and hold decision | one cycle | one cycle (edge 5 of the pipeline) | bench `test=replay` |
| slice outputs through clamps | every output | 840 of 840 in the final netlist | `make check-clamps`, r14 |
| four-state netlist run through drain, off, on, clear | no top output unknown | RTL reset run only: 0 unknown | `make fourstate-rtl`, open |
| slice size | 25,000 instances (estimate) | 29,154 cells at synthesis, 33,915 placed after routing | r10 |
| top size | 15,000 instances (estimate) | 16,721 cells at synthesis, 23,783 after routing | r09, r14 |

Figures in this table come from the runs named, recorded in `runs/runs.csv`
with a short record of each run that decided something.

## Closed

- Specification (`doc/`), review table with findings R1 to R15 and S1 to S6,
  and the protocol models (`make model`), which pass with every rule on.
- RTL of both levels and the self-checking testbench with its reference
  model: `signoff run --only lock,design,bench,mutants` passes at both levels
  (mutants 28 of 30 and 18 of 20 at the slice, 27 of 30 and 18 of 20 at the
  top, run r13).
- Constraints for both levels and every mode; the slice passes sign-off's
  sdc, constrained, exceptions, slack, clocks and electrical checks.
- Slice flow to GDS: slack, routing, DRC, LVS, power and IR drop pass in
  sign-off (run r10).
- Top flow to GDS: equivalence, gate-level simulation, LVS, routing, power,
  IR drop, electrical, clocks and constraints pass in sign-off (run r14).

## Open

Open sign-off items are listed in `signoff/pending` while there are any, and
the known misses of the floorplan and scan targets in `flow/pending`.

- Top: shift-mode timing of the clk_pm chain's scan ports, the reset
  synchronizer's bypass structure (crossings), DRC of the merged GDS, and the
  levels check, which needs a full slice run that says PASS.
- The slice abstract's obstructions cover its pins; the top routes with an
  opened copy (run r14), and the abstract script should open them itself.
- The slice's scan chains hold about 1,590 flops each against about 1,500.
- The final-netlist four-state run and flat timing across the hierarchy.
- The power-off bound in the specification, ceil(V/36) x (H+10) + 2,048
  cycles, does not count the sweeper's few cycles for each occupied set; with a
  line in every set and a fast host it may be exceeded. Not simulated.

## Using it

The project needs the sign-off command `signoff` and the tools named in
`tools/README.rst` (synthesis, place and route, simulation and equivalence),
all installed on the machine.

- Test command (CI): `bash .ci/run`, which runs `make ci`.
- `make model`: the protocol models (outside CI).
- `make slice-final`, `make top-place`: the layouts, each stage saved.
- `make check-clamps check-vt check-util fourstate-rtl bist-stuck`: the
  project's own checks.

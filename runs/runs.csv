run,date,rtl_commit,level,stage,instances,cell_area_um2,utilization_pct,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,router_markers,note
r01,2026-12-20,7cc5e54,sf_slice,synthesis,29869,,,,,,,,first synthesis of the real slice RTL at TRACKER_DEPTH 48; 6357 registers
r02,2026-12-20,7cc5e54,sf_slice,placement,32519,5068,51.1,65.0,0,,,,outline 114.3 x 182.8 um; scan flops swapped and stitched
r03,2026-12-20,7cc5e54,sf_top,placement,19608,2588,79.5,-322.3,-9566.5,,1,,paths from the static test_mode pin; -47.3 ps without them
r04,2026-12-20,7cc5e54,sf_slice,route+signoff,34836,,52.6,104.6,0,11.4,0,4,sign-off SS setup and FF hold; four M4 spacing markers between stacked SRAMs
r05,2026-12-20,0b1dad7,sf_top,placement,,,,121,0,,,,scratch placement after the RTL timing fixes
r06,2026-12-20,0b1dad7,sf_slice,placement,,,,105.5,0,,,,scratch placement after the RTL timing fixes
r07,2026-12-20,199aec0,sf_slice,synthesis,29162,,,,,,,,TRACKER_DEPTH 36; 6359 registers
r08,2026-12-20,199aec0,sf_slice,route,31344,4762,49.7,86.0,0,12.1,0,,placement figures for instances and area; route figures from the flow's own report at SS (setup) and FF (hold)
r09,2026-12-20,199aec0,sf_top,placement,20542,2753,79.6,0.0,0,,,,16721 cells at synthesis with 3810 registers
r10,2026-12-20,199aec0,sf_slice,signoff,33915,5058,51.5,99.2,0,13.4,0,0,full sign-off: 25 passed; gatesim and mutants failed; IR drop 0.509%
r11,2026-12-20,0b1dad7,sf_top,mutants,,,,,,,,,"sign-off --only bench,mutants after the better tests: 27 of 30 and 18 of 20 caught"
r12,2026-12-20,df2eafa,sf_slice,gatesim,,,,,,,,,signoff --only gatesim after the reset fix: 20 of 20 runs pass on the synthesized and final netlists from random and all-ones starts
r13,2026-12-20,63c5036,both,mutants,,,,,,,,,better tests for the slice draw: slice 28 of 30 and 18 of 20; top 27 of 30 and 18 of 20
r14,2026-12-20,b7c8c1e,sf_top,route+signoff,23783,,,65.6,0,14.7,0,0,full sign-off: slack fails in shift (clk_pm chain ports) and crossings (reset bypass); IR VDD 0.26% VDD_SF 1.55%; DRC unfinished
r15,2026-12-20,8add935,sf_slice,route+signoff,33915,5057.6,51.5,99.2,0,13.4,0,0,full sign-off PASS (27 checks); same layout and figures as r10; mutants 28 of 30 and 18 of 20
r16,2026-12-20,8add935,sf_top,route+signoff,22813,3243.6,,47.6,0,11.2,0,0,full sign-off PASS (29 checks) with levels; IR VDD 0.38% VDD_SF 1.55% VSS 0.88%; own four-state run: scan_out unknown in functional modes
r17,2026-12-20,df43f49,sf_slice,signoff,33915,5057.6,51.5,99.2,0,13.4,0,0,full sign-off PASS (27 checks) repeated after the scan output gates; layout and figures as r15; mutants 28 of 30 and 17 of 20
r18,2026-12-20,df43f49,sf_top,route+signoff,23555,3290.5,,69.0,0,14.9,0,0,full sign-off PASS (29 checks) with levels on r17; IR VDD 0.22% VDD_SF 1.55% VSS 0.88%; scan outputs gated
r19,2026-12-20,df43f49,both,own checks,,,,,,,,,scan shift 36 chains; four-state final netlists 0 unknown; flat timing +63.2 ps setup SS and +13.3 ps hold FF; clamps 840 of 840; SLVT 0%; SRAM 2.73 mW a macro
r20,2026-12-20,2a62f62,both,CI,,,,,,,,,make ci on a fresh clone: 8 of 8 steps in 24 min; mutants slice 29 of 30 and 18 of 20; top 28 of 30 and 18 of 20
r21,2026-12-20,df43f49,both,march IR,,,,,,,,,IR in the first BIST march and its clear on the layouts of r17 and r18: slice 33.2 mW 0.72%; top VDD_SF 3.74%; sum 4.46% over 3%
r22,2026-12-20,e8b07c6,sf_slice,route+signoff,33308,4966.6,52.6,101.5,0,14.0,0,0,outline 112.482 x 180.09 um at 53%; clear and march one SRAM a cycle; ECO 27 cells; full sign-off PASS (28 checks); mutants 28 of 30 and 18 of 20
r23,2026-12-20,e8b07c6,sf_top,route+signoff,23793,3320.3,,72.6,0,14.8,0,0,die 500.418 x 419.31 um; UPF read at the floorplan; full sign-off PASS (29 checks) with levels on r22; IR VDD 0.20% VDD_SF 1.53% VSS 1.02%
r24,2026-12-20,e8b07c6,both,march IR,,,,,,,,,IR in the first BIST march and its clear on r22 and r23: slice 15.7 mW 0.51%; top VDD_SF 1.81%; sum 2.32% within 3%
r25,2026-12-20,e8b07c6,both,DRC draws,,,,,,,,,seeds 2 and 3 at both levels: 0 markers; 90 of 228 slice windows and 872 of 2142 top windows over three draws
r26,2026-12-20,9440f41,both,mutant proofs,,,,,,,,,slice survivor 95 proved equal at the slice; top survivor 97 proved equal at the tag path with no stall after a sweep grant (the sequencer keeps allocation off during a sweep)
r27,2026-12-20,2113ed2,both,release signoff,,,,,,,,,make signoff --release from a clean clone in 2 h 20 min: SIGNOFF PASS at sf_slice (29) and sf_top (30); DEFs identical to r22 and r23; 35 of 37 steps (two four-state power runs failed on their testbench limit)
r28,2026-12-20,f562cbf,both,CI,,,,,,,,,make ci on a fresh clone: 8 of 8 steps in about 35 min; mutants slice 29 of 30 and 18 of 20; top 28 of 30 and 17 of 20
r29,2026-12-20,7cb1fbd,both,own checks,,,,,,,,,four-state power runs of the RTL and the final netlists repeated on the r27 build after the power-on limit was raised: 0 unknown
r30,2026-12-20,0c86c00,both,CI,,,,,,,,,make ci on a fresh clone of the release records' commit: 8 of 8 steps in about 22 min
r31,2026-12-20,a1c5948,both,release signoff,,,,,,,,,make signoff --release from a clean clone in 2 h 23 min: SIGNOFF PASS at sf_slice (29) and sf_top (30); DEFs identical to r22 r23 r27; 37 of 37 steps passed
r32,2026-12-20,f88d34e,sf_top,power-off bound,,,,,,,,,fifteen power-offs (ten with lookups during the sweep) within the corrected bound; the earlier bound was exceeded at 14137 against 14003 with one full slice and random lookups
r33,2026-12-20,b147d93,both,mutant proofs,,,,,,,,,the condition of top survivor 98's proof (no stall after a sweep grant) proved as six properties from any power-up through the top's wiring; six bad inputs fail
r34,2026-12-21,663c4b9,both,release signoff,,,,,,,,,make signoff --release from a clean clone; cut off by a machine stop before its last steps; its log went with the machine and none of its figures is used
r35,2026-12-21,3c1188c,both,mutant proofs,,,,,,,,,proofs of survivors top 8 31 92 93 and slice 30 93 (92 30 93 under argued conditions; 93 by a property of the clear); eight bad inputs fail; whole target 6 min 8 s at two threads
r36,2026-12-21,7f411ce,both,release signoff,,,,,,,,,make signoff --release from a clean clone in 1 h 41 min: SIGNOFF PASS at sf_slice (29) and sf_top (30); DEFs identical to r22 r23 r27 r31; 53 of 53 steps passed
r37,2026-12-21,cd24ecb,sf_slice,mutant proofs,,,,,,,,,condition of slice survivor 30 proved in the slice under the sequencer's port order and that order proved for slice 0; the tracker's replay lemma undecided at 600 s so the target fails; eight bad inputs fail
r38,2026-12-21,75dd876,both,CI,,,,,,,,,bash .ci/run on a fresh clone with only PATH in the environment and no HOME: 8 of 8 steps in 17 min
r39,2026-12-21,bb35ab4,sf_slice,mutant proofs,,,,,,,,,replay lemma proved by 1-induction with four invariants across the hash and tracker; clear-order proof passes and joins mutant-proofs (7 min 26 s); nine bad inputs fail
r40,2026-12-21,7f411ce,both,DRC draws,,,,,,,,,further sign-off drc draws on the release layouts (seeds 2 to 8 at the slice and 2 to 5 at the top; seeds 2 and 3 drew r25's windows again): 122 of 228 slice windows and 1203 of 2142 top windows checked; 0 markers
r41,2026-12-21,83995ec,both,CI,,,,,,,,,bash .ci/run on a fresh clone with only PATH in the environment and no HOME: 8 of 8 steps in 18 min
r42,2026-12-21,26ec9f2,both,release 1.1 RTL,,,,,,,,,patched RTL: both protocol models pass with every rule on; eco-bench passes (bisnp_wait_cycles 6) and its three faults fail; fifteen power-offs within the new bound (76545 cycles for a full filter at H=400); mutants slice 30/30 and 18/20 and top 28/30 and 17/20 with release 1.0 survivors left
r43,2026-12-21,52ca1c3,both,release 1.1 ECO,,,,,,,,0,make eco on release 1.0's routed layouts: slice +2064/-605 cells and 82 registers; top +517/-478; SIGNOFF PASS at sf_slice_eco (29) and sf_top_eco (30); setup +25.2 ps and hold +14.0/+14.4 ps; both netlists equal to the patched RTL; 14 own checks pass; march IR 2.339%
r44,2026-12-21,25e52e7,both,CI,,,,,,,,,bash .ci/run on a fresh clone with only PATH in the environment and no HOME: 11 of 11 steps (with both release 1.1 configurations' lock design and bench checks) in 24 min beside a layout build and mutant proofs
r45,2026-12-21,cf3340c,both,release 1.1 release run,,,,,,,,0,make signoff SIGNOFF_ARGS=--release from a clean checkout: SIGNOFF PASS at sf_slice (29) sf_top (30) sf_slice_eco (30) and sf_top_eco (31) with byte-identical layouts; every release 1.0 own check and bad input passed; of the ECO build readback equivalence bench faults clamps vt util and RTL four-state passed; ended with the session before the ECO netlists four-state scan flat sram power-off mutant-proof and march-sum steps
r46,2026-12-21,24c2044,sf_slice,DRC draws,,,,,,,,0,sign-off drc draws on release 1.1's slice layout (seeds 2 to 5): 102 of 228 windows and 42 of the 53 windows that hold the patch's cells checked; 0 markers
r47,2026-12-21,4c249c9,both,release 1.1 release run,,,,,,,,0,"make signoff SIGNOFF_ARGS=--release HANDOFF_RUN=r47 ECO_HANDOFF_RUN=r47 from a clean checkout: 93 of 93 steps in 203 min; SIGNOFF PASS at sf_slice (29) sf_top (30) sf_slice_eco (30) and sf_top_eco (31) with the DEFs of r22 r23 and r43; every own check and bad input of both releases passed; ECO march VDD_SF 0.511% + 1.828% = 2.339%"
r48,2026-12-21,c3bbc80,both,CI,,,,,,,,,"bash .ci/run on a fresh clone with only PATH in the environment and an empty HOME: 11 of 11 steps in 21.5 min, its first ten minutes beside the last march run of r47"
r49,2026-12-21,4c249c9,sf_top_eco,DRC draws,,,,,,,,0,"sign-off drc draws on release 1.1's top layout of r47 (seeds 2 and 3 at 14 cores): with sign-off's own draw 872 of 2142 windows checked; 0 markers"
r50,2026-12-22,95584e6,both,release 1.1 release run,,,53.2,,,,,0,"make signoff SIGNOFF_ARGS=""--release --record"" HANDOFF_RUN=r50 ECO_HANDOFF_RUN=r50 from a clean checkout: 88 of 94 steps; the four sign-off runs were refused for combining --record and --release and the two march sums lacked their reports; every own check of release 1.1 on the mended ECO passed; bisnp_wait_cycles 8; flat +7.9 ps setup +15.2 ps hold"
r51,2026-12-22,95584e6,both,ECO sign-off record,,,,32.8,0,14.0,,0,"signoff run --record whole on r50's build: SIGNOFF OPEN at sf_slice_eco (28 passed; open goals) and sf_top_eco (28 passed; open levels and goals; setup +37.2 ps hold +14.8 ps); figures written to runs/signoff.csv; ECO march VDD_SF 0.511% + 1.828% = 2.338%"
r52,2026-12-22,95584e6,both,timing under new modes,,,,,,,,,"signoff --only timing on layouts byte-identical to r50: sf_top +72.6 ps setup +14.8 ps hold with 38594 timed endpoints and 16 exceptions; sf_slice_eco +32.8/+14.0 ps; sf_top_eco +37.2/+14.8 ps; 8 of 8 timing checks passed in each"
r53,2026-12-23,caa4a03,both,CI,,,,,,,,,"bash .ci/run on a fresh clone with only PATH in the environment and an empty HOME: 11 of 11 steps in about 27 min"
r54,2026-12-23,d8a2746,both,ECO with the wait goal met,,,,29.4,0,14.8,,0,"working tree: test=stray BISnp wait 6 cycles (was 8); first top ECO NOT-EQUIVALENT at four out_word bits (a false net pairing in the netlist comparison on 4096 patterns); the top compared on 32768 patterns: both ECO netlists EQUIVALENT, slice DEF unchanged, top DEF e81025a5; --record runs: sf_top timing (16 exceptions), sf_slice_eco bench, sf_top_eco bench/timing/placement/routing/size/power (13 passed)"
r55,2026-12-23,deb3662,both,release 1.1 release run,,,53.2,29.4,0,14.8,,0,"make signoff SIGNOFF_ARGS=--release HANDOFF_RUN=r55 ECO_HANDOFF_RUN=r55 from a clean checkout: 94 of 94 steps in 212 min; SIGNOFF PASS at sf_slice (29), sf_top (30), sf_slice_eco (30) and sf_top_eco (31); bisnp_wait_cycles 6; flat +7.9 ps setup (+17.7 across) +15.2 ps hold; ECO march VDD_SF 2.338%"
r56,2026-12-23,deb3662,both,CI,,,,,,,,,"bash .ci/run on a fresh clone with only PATH in the environment and an empty HOME: 11 of 11 steps in about 28 min"

# synthesis, place and route, simulation and equivalence commands

THREADS ?= 8

SYNTH := gatesyn
PNR := laypnr -threads $(THREADS) -no_init -exit
EQUIV := eqcheck
SIM := poppy

# synthesis script, driven by DESIGN, RTL_FILES, SDC_FILE, LIB_FILES,
# MACRO_LIB_FILES, LEF_FILES, DONT_USE, BLACKBOXES and SYNTH_DIR
SYNTH_SCRIPT := tools/synth.tcl

# run_synth LOG
run_synth = $(SYNTH) $(SYNTH_SCRIPT) > $(1) 2>&1 || (tail -20 $(1); exit 1)

# run_pnr SCRIPT LOG
run_pnr = mkdir -p $(dir $(2)) && $(PNR) -log $(2) $(1) > /dev/null 2>&1 || (tail -20 $(2); exit 1)

# The top's floorplan stops on any warning of the router's power-intent reader but these two.
# The slice outputs pass the RTL's AND2 clamps, which it takes for no isolation (9020), and the
# slice domain spans two rows, so it is given no area (0021).
UPF_EXPECTED_WARNINGS := UPF-9020 UPF-0021

# a constraint that names nothing is only a warning in the timer, so the log is searched for it
check_sdc_log = ! grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(1) || (echo "constraints name objects that the design lacks: $(1)"; exit 1)

# equivalence of a netlist with the RTL: run_equiv NETLIST FOLDER
run_equiv = tools/equiv.sh $(1) $(2)

# the synthesis summary line of a log: synth_summary LOG
synth_summary = grep -h 'FLOW-040' $(1)

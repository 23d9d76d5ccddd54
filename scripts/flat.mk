.PHONY: flat-timing sram-power

include tools/flat.mk

# flat timing of the top and its eight slices, one session for each mode and corner
FLAT := $(BUILD)/flat
FLAT_TOP_NETLIST ?= $(BUILD)/sf_top/final/sf_top.v
FLAT_SLICE_NETLIST ?= $(BUILD)/sf_slice/final/sf_slice.v
FLAT_TOP_SPEF ?= $(BUILD)/sf_top/6_final.spef
FLAT_SLICE_SPEF ?= $(BUILD)/sf_slice/6_final.spef
FLAT_MODES ?= func slices_off shift bist
FLAT_EXTRA_SDC ?=

# With the slices off their clocks are gated and their outputs clamped, so no path crosses a slice edge.
FLAT_CROSS_FREE_MODES ?= slices_off

flat-timing: export MACRO_LEFS := $(SRAM_LEF)
flat-timing: export MACRO_LIB_FILES := $(SRAM_LIB)
flat-timing: export TOP_NETLIST := $(FLAT_TOP_NETLIST)
flat-timing: export SLICE_NETLIST := $(FLAT_SLICE_NETLIST)
flat-timing: export TOP_SPEF := $(FLAT_TOP_SPEF)
flat-timing: export SLICE_SPEF := $(FLAT_SLICE_SPEF)
flat-timing: export CROSS_FREE_MODES := $(FLAT_CROSS_FREE_MODES)
flat-timing: export OUT := $(FLAT)
flat-timing:
	@mkdir -p $(FLAT) && rm -f $(FLAT)/summary.txt
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in ss ff; do \
	    session=$${mode}_$$corner; \
	    rm -f $(FLAT)/$$session.* $(FLAT)/$${session}_*; \
	    if [ $$corner = ss ]; then libs="$(SS_LIBS)"; else libs="$(FF_LIBS)"; fi; \
	    MODE=$$mode CORNER=$$corner LIB_FILES="$$libs" SDC_FILES="constraints/modes/sf_top_$$mode.sdc $(FLAT_EXTRA_SDC)" \
	      $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT)/$$session.log 2>&1; \
	    code=$$?; \
	    if [ $$code -ne 0 ] || ! grep -q ' seconds ' $(FLAT)/$$session.txt 2>/dev/null; then \
	      status=1; \
	      grep -qs ' problem ' $(FLAT)/$$session.txt || \
	        echo "$$mode $$corner problem the timer stopped with code $$code, see $(FLAT)/$$session.log" >> $(FLAT)/$$session.txt; \
	    fi; \
	    cat $(FLAT)/$$session.txt >> $(FLAT)/summary.txt; \
	  done; \
	done; \
	sed 's/^/flat: /' $(FLAT)/summary.txt; \
	exit $$status

# SRAM power with every macro accessed in every cycle, against the requirements' figure
SRAM_NETLIST ?= $(BUILD)/sf_slice/final/sf_slice.v
SRAM_SPEF ?= $(BUILD)/sf_slice/6_final.spef
SRAM_ESTIMATE_MW ?= 2.0
SRAM_CLOCK_PERIOD ?= 1111

sram-power: export MACRO_LIB_FILES := $(SRAM_LIB)
sram-power: export NETLIST := $(SRAM_NETLIST)
sram-power: export SPEF := $(SRAM_SPEF)
sram-power: export ESTIMATE_MW := $(SRAM_ESTIMATE_MW)
sram-power: export PERIOD := $(SRAM_CLOCK_PERIOD)
sram-power:
	@mkdir -p $(FLAT)
	@status=0; \
	for corner in tt ss; do \
	  if [ $$corner = tt ]; then libs="$(TT_LIBS)"; else libs="$(SS_LIBS)"; fi; \
	  CORNER=$$corner LIB_FILES="$$libs" $(FLAT_STA) scripts/sram_power.tcl > $(FLAT)/sram_power_$$corner.log 2>&1 || status=1; \
	  grep '^sram_power: ' $(FLAT)/sram_power_$$corner.log || status=1; \
	done; \
	exit $$status

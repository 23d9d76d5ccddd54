# four-state simulation: run_fourstate BENCH LOG FILES
# kit cell models are read from the platform at run time, never copied

SIM ?= poppy
FOURSTATE_THREADS ?= 2
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODEL_FILES = $(foreach group,SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020,$(CELL_MODELS)/asap7sc7p5t_$(group).v)

run_fourstate = $(SIM) sim --threads $(FOURSTATE_THREADS) --seed 1 --top $(1) $(3) \
  $(foreach model,$(CELL_MODEL_FILES),-v $(model)) > $(2) 2>&1

# gate-level run, kit models given: run_fourstate_netlist BENCH LOG FILES MODELS
run_fourstate_netlist = $(SIM) sim --threads $(FOURSTATE_THREADS) --seed 1 -nospecify --timescale 1ns/1ps --top $(1) $(3) \
  $(foreach model,$(4),-v $(model)) > $(2) 2>&1

# power-off bound run: run_bound BENCH LOG FILES PLUSARGS
# kit cell models are read from the platform at run time, never copied

SIM ?= poppy
BOUND_THREADS ?= 1
BOUND_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BOUND_CELL_FILES = $(foreach group,SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020,$(BOUND_CELL_MODELS)/asap7sc7p5t_$(group).v)

run_bound = $(SIM) sim --threads $(BOUND_THREADS) --seed 1 --top $(1) $(3) \
  $(foreach model,$(BOUND_CELL_FILES),-v $(model)) $(4) > $(2) 2>&1

# The four tools of the flow and how the Makefile calls them

SYNTH_TOOL := gatesyn
PNR_TOOL := /usr/local/bin/laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Synthesis of one level
# $(call synthesize,top,sources,sdc,out folder,black boxes)
synthesize = SYNTH_TOP=$(1) SYNTH_SOURCES="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
  SYNTH_BLACKBOXES="$(5)" SYNTH_SDC_DIR=$(SIGNOFF_DIR) \
  SYNTH_LIBS="$(SLOW_CELL_LIBS) $(MEMORY_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" \
  SYNTH_TIE_CELLS="$(TIE_CELLS)" SYNTH_THREADS=$(THREADS) \
  $(SYNTH_TOOL) tools/synth.tcl > $(4)/synth.log 2>&1

# The synthesis log's line on cells, area and the clock. $(call synthesis_summary,out folder)
synthesis_summary = grep -h 'FLOW-040' $(1)/synth.log || true

# Reference of the RTL for the equivalence check, without the scan outputs
# $(call reference,top,sources,out file[,black boxes])
reference = $(SYNTH_TOOL) ref --top $(1) --threads $(THREADS) \
  $(foreach lib,$(SLOW_CELL_LIBS) $(MEMORY_LIBS),--lib $(lib)) \
  $(foreach box,$(4),--blackbox $(box)) \
  --ignore-assertions --remove-port scan_out -o $(3) $(2)

# Equivalence of a netlist and the reference
# $(call prove,top,reference,netlist,stages folder,work folder[,clocks[,resets]])
prove = python3 tools/equiv.py --top $(1) --reference $(2) --netlist $(3) \
  --stages $(4) --work $(5) --threads $(THREADS) --tool $(EQUIV_TOOL) \
  --libs "$(SLOW_CELL_LIBS) $(MEMORY_LIBS)" $(if $(6),--clocks "$(6)") $(if $(7),--reset "$(7)")

# Layout: the stock flow runs each step in the router's shell
# laypnr's tree builder spends skew on slack unless -max_skew bounds it.
# Sign-off wants the port registers within 30 ps of the mean arrival.
FLOW_TOOL_VARS := OPENROAD_EXE=$(PNR_TOOL) \
  CTS_ARGS='-sink_clustering_enable -repair_clock_nets -max_skew 30'

# Simulation: the project's own checks fill in {files}, {top} and the dump fields
SIMULATE = $(SIM_TOOL) sim --timescale 1ns/1ps --threads 2 --build-threads 2 -f {files} --top {top}
SIMULATE_NETLIST = $(SIMULATE) -nospecify
SIMULATE_DUMP = --activity {activity} --activity-scope {scope} -timeout {stop_ps}

# The router's line on global routing overflow, which the stage reports quote
ROUTER_OVERFLOW_PATTERN := GRT-9010\] (.*)$$

# ECO of a routed database with the router's own repair of routed timing
ECO_SCRIPT := tools/eco.tcl

# Functional ECO of the routed top: a netlist edit of the flow's, placed and
# routed by the router's own ECO commands
FUNCTIONAL_ECO_SCRIPT := tools/functional_eco.tcl

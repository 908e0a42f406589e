# Synthesis, floorplan, power grid and placement of osd_slice and gazipur_osd.
# The tools themselves are named in tools/tools.mk.

include flow/kit.mk
include tools/tools.mk

THREADS ?= 6
BUILD := build
SIGNOFF_DIR := /opt/signoff
STAGE := python3 scripts/stage.py
RESULTS = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base

PACKAGE := rtl/pkg/osd_pkg.sv
LIBRARY_RTL := $(sort $(wildcard rtl/lib/*.sv))
SLICE_RTL := $(PACKAGE) $(LIBRARY_RTL) $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL := $(PACKAGE) $(LIBRARY_RTL) $(sort $(wildcard rtl/top/*.sv)) rtl/slice/osd_slice.sv

# Release 1.1, an ECO on the frozen release 1.0: its RTL and test changes are
# patches in eco/release-1.1, applied to a copy of rtl/ and tb/
ECO_PATCHES := $(sort $(wildcard eco/release-1.1/*.patch))
ECO_SOURCES := $(BUILD)/eco_1_1/src
TOP_ECO_RTL := $(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,$(TOP_RTL))

.NOTPARALLEL:
.PHONY: test doc-pictures synth-slice synth-top place-slice abstract-slice place-top check-slice check-top \
  check-floorplan pictures equiv-slice ci-flow cts-slice route-slice final-slice equiv-final-slice \
  cts-top grt-top route-top eco-top final-top-base base-top eco-sources synth-top-1.1 eco-release final-top equiv-top equiv-top-control final-views signoff power-sources abstract-top handoff flat-timing flat-timing-bad check-restitch

# A stage runs only if the contents of its inputs differ from those of its
# last good run, or an output is missing. $(call stage,name,inputs,outputs,commands)
stage = @set -e; \
  if $(STAGE) fresh $(BUILD)/stamps/$(1) $(2) $(foreach out,$(3),&& test -e $(out)); then \
    echo "$(1): inputs unchanged, kept"; \
  else \
    echo "$(1): running"; rm -f $(BUILD)/stamps/$(1); \
    $(4); \
    $(STAGE) record $(BUILD)/stamps/$(1); \
  fi

# Steps of the stock flow for one level. $(call flow,level,log,steps)
flow = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk PROJECT_DIR=$(CURDIR) \
  LEVEL_BUILD=$(CURDIR)/$(BUILD)/$(1) WORK_HOME=$(CURDIR)/$(BUILD)/$(1)/orfs \
  NUM_CORES=$(THREADS) $(FLOW_TOOL_VARS) DONT_USE_CELLS='$(DONT_USE)' $(if $(4),FLOW_VARIANT=$(4)) \
  $(foreach step,$(3),do-$(step)) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
  || { tail -30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }

FLOORPLAN_STEPS := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell \
  2_4_floorplan_pdn 2_floorplan 2_floorplan.sdc
PLACE_STEPS := 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized \
  3_5_place_dp 3_place 3_place.sdc
CTS_STEPS := 4_1_cts 4_cts
ROUTE_STEPS := 5_1_grt 5_2_route 5_3_fillcell 5_route 5_route.sdc
FINAL_STEPS := 6_1_fill 6_1_fill.sdc 6_final.sdc 6_report gds

# Save a stage's database as DEF (and netlist). $(call export_def,odb,def[,netlist])
export_def = EXPORT_ODB=$(1) EXPORT_DEF=$(2) $(if $(3),EXPORT_NETLIST=$(3)) \
  $(PNR_TOOL) -exit flow/export.tcl > $(2).log 2>&1

# Timing at SS of a saved stage. $(call report,level,odb,folder[,block views])
report = REPORT_LIBS="$(SLOW_CELL_LIBS) $(MEMORY_LIBS) $(4)" REPORT_ODB=$(2) \
  REPORT_SDC=constraints/$(1).sdc REPORT_RC=$(KIT_DIR)/setRC.tcl REPORT_DIR=$(3) \
  $(PNR_TOOL) -exit flow/report_timing.tcl > $(3).log 2>&1

# Timing at SS and FF of a stage after the clock tree, with the figures of its
# logs. $(call stage_report,level,odb,folder,parasitics,logs[,slow views,fast views,block clock pins])
stage_report = STAGE_SLOW_LIBS="$(SLOW_CELL_LIBS) $(MEMORY_LIBS) $(6)" \
  STAGE_FAST_LIBS="$(FAST_CELL_LIBS) $(MEMORY_LIBS) $(7)" $(if $(8),STAGE_BLOCK_CLOCKS="$(8)") \
  STAGE_ODB=$(2) STAGE_SDC=constraints/$(1).sdc \
  STAGE_RC=$(KIT_DIR)/setRC.tcl STAGE_RCX=$(KIT_DIR)/rcx_patterns.rules STAGE_PARASITICS=$(4) \
  STAGE_LOGS="$(5)" STAGE_OVERFLOW_PATTERN='$(ROUTER_OVERFLOW_PATTERN)' STAGE_DIR=$(3) STAGE_THREADS=$(THREADS) $(PNR_TOOL) -exit flow/report_stage.tcl > $(3).log 2>&1 \
  || { tail -20 $(3).log; exit 1; }

# Constraints, placement, macros and supplies of a saved stage.
# $(call check,level,odb[,block views])
check = CHECK_LIBS="$(SLOW_CELL_LIBS) $(MEMORY_LIBS) $(3)" CHECK_ODB=$(2) \
  CHECK_SDC=constraints/$(1).sdc $(PNR_TOOL) -exit flow/check_layout.tcl \
  > $(BUILD)/$(1)/logs/check.log 2>&1; status=$$?; grep '^check:' $(BUILD)/$(1)/logs/check.log; \
  test $$status -eq 0

# osd_slice ------------------------------------------------------------------

SLICE := $(BUILD)/osd_slice
SLICE_RESULTS := $(call RESULTS,osd_slice)
SLICE_FLOW := flow/kit.mk flow/osd_slice/config.mk tools/tools.mk
SLICE_VIEW := $(SLICE)/abstract
SLICE_LOGS := $(SLICE)/orfs/logs/asap7/osd_slice/base

synth-slice:
	@mkdir -p $(SLICE)/synth $(SLICE)/logs
	$(call stage,slice-synth,$(SLICE_RTL) constraints/osd_slice.sdc tools/synth.tcl $(SLICE_FLOW), \
	  $(SLICE)/synth/osd_slice.v, \
	  $(call synthesize,osd_slice,$(SLICE_RTL),constraints/osd_slice.sdc,$(SLICE)/synth,) \
	  || { tail -20 $(SLICE)/synth/synth.log; exit 1; }; \
	  $(call synthesis_summary,$(SLICE)/synth))

place-slice: synth-slice
	@mkdir -p $(SLICE_RESULTS) $(SLICE)/logs
	python3 flow/osd_slice/floorplan.py --cells $(SLICE)/synth/cells.txt --out $(SLICE)/floorplan
	$(call stage,slice-floorplan,$(BUILD)/stamps/slice-synth $(SLICE)/floorplan $(SLICE_FLOW) \
	  constraints/osd_slice.sdc flow/osd_slice flow/scan_swap.tcl flow/dont_use.tcl flow/export.tcl, \
	  $(SLICE_RESULTS)/2_floorplan.odb $(SLICE)/floorplan.def, \
	  cp $(SLICE)/synth/osd_slice.v $(SLICE_RESULTS)/1_2_yosys.v; \
	  cp constraints/osd_slice.sdc $(SLICE_RESULTS)/1_2_yosys.sdc; \
	  $(call flow,osd_slice,floorplan,$(FLOORPLAN_STEPS)); \
	  $(call export_def,$(SLICE_RESULTS)/2_floorplan.odb,$(SLICE)/floorplan.def))
	$(call stage,slice-place,$(BUILD)/stamps/slice-floorplan flow/scan_stitch.tcl, \
	  $(SLICE_RESULTS)/3_place.odb $(SLICE)/placed.def, \
	  $(call flow,osd_slice,place,$(PLACE_STEPS)); \
	  $(call export_def,$(SLICE_RESULTS)/3_place.odb,$(SLICE)/placed.def,$(SLICE)/placed.v))
	$(call stage,slice-report,$(BUILD)/stamps/slice-place flow/report_timing.tcl, \
	  $(SLICE)/reports/placed/summary.txt, \
	  mkdir -p $(SLICE)/reports; $(call report,osd_slice,$(SLICE_RESULTS)/3_place.odb,$(SLICE)/reports/placed))
	@cat $(SLICE)/reports/placed/summary.txt

check-slice: place-slice
	@$(call check,osd_slice,$(SLICE_RESULTS)/3_place.odb)

# Clock tree, memories on it, port budgets, repair at both corners
cts-slice: place-slice
	$(call stage,slice-cts,$(BUILD)/stamps/slice-place flow/scan_restitch.tcl, \
	  $(SLICE_RESULTS)/4_cts.odb $(SLICE_RESULTS)/4_cts.sdc, \
	  $(call flow,osd_slice,cts,$(CTS_STEPS)))
	$(call stage,slice-cts-report,$(BUILD)/stamps/slice-cts flow/report_stage.tcl, \
	  $(SLICE)/reports/cts/summary.txt, \
	  $(call stage_report,osd_slice,$(SLICE_RESULTS)/4_cts.odb,$(SLICE)/reports/cts,placement))
	@cat $(SLICE)/reports/cts/summary.txt

# Global route with repair, detailed route, antennas, filler cells
route-slice: cts-slice
	$(call stage,slice-route,$(BUILD)/stamps/slice-cts, \
	  $(SLICE_RESULTS)/5_route.odb $(SLICE_RESULTS)/5_route.sdc, \
	  $(call flow,osd_slice,route,$(ROUTE_STEPS)))
	$(call stage,slice-route-report,$(BUILD)/stamps/slice-route flow/report_stage.tcl, \
	  $(SLICE)/reports/route/summary.txt, \
	  $(call stage_report,osd_slice,$(SLICE_RESULTS)/5_route.odb,$(SLICE)/reports/route,extracted,$(SLICE_LOGS)/5_1_grt.log $(SLICE_LOGS)/5_2_route.log))
	@cat $(SLICE)/reports/route/summary.txt

# Final database, its DEF and netlist, the GDS and a picture
final-slice: route-slice
	$(call stage,slice-final,$(BUILD)/stamps/slice-route flow/gds_dates.py, \
	  $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.def $(SLICE_RESULTS)/6_final.gds, \
	  $(call flow,osd_slice,final,$(FINAL_STEPS)) && python3 flow/gds_dates.py $(SLICE_RESULTS)/6_final.gds)
	$(call stage,slice-final-report,$(BUILD)/stamps/slice-final flow/report_stage.tcl flow/picture.tcl, \
	  $(SLICE)/reports/final/summary.txt $(SLICE)/routed.png, \
	  $(call stage_report,osd_slice,$(SLICE_RESULTS)/6_final.odb,$(SLICE)/reports/final,extracted,$(SLICE_LOGS)/5_1_grt.log $(SLICE_LOGS)/5_2_route.log); \
	  QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(SLICE_RESULTS)/6_final.def \
	    PICTURE_PNG=$(abspath $(SLICE))/routed.png PICTURE_RESOLUTION=0.1 \
	    openroad -exit flow/picture.tcl > $(SLICE)/logs/picture_routed.log 2>&1)
	@cat $(SLICE)/reports/final/summary.txt

# LEF and timing views of the slice, each corner in a session of its own.
# They come from the final database, with its tree and extracted wires, so
# that the top sees the slice's insertion delay. SLICE_ABSTRACT_SOURCE=placed
# takes the placed slice instead, for a quick start of the top.
SLICE_ABSTRACT_SOURCE ?= routed
ifeq ($(SLICE_ABSTRACT_SOURCE),routed)
SLICE_ABSTRACT_STAGE := final-slice
SLICE_ABSTRACT_INPUTS := $(BUILD)/stamps/slice-final
SLICE_ABSTRACT_ODB := $(SLICE_RESULTS)/6_final.odb
else
SLICE_ABSTRACT_STAGE := place-slice
SLICE_ABSTRACT_INPUTS := $(BUILD)/stamps/slice-place
SLICE_ABSTRACT_ODB := $(SLICE_RESULTS)/3_place.odb
endif

abstract-slice: $(SLICE_ABSTRACT_STAGE)
	@mkdir -p $(SLICE_VIEW)
	$(call stage,slice-abstract,$(SLICE_ABSTRACT_INPUTS) flow/abstract.tcl, \
	  $(SLICE_VIEW)/osd_slice.lef $(SLICE_VIEW)/osd_slice_slow.lib $(SLICE_VIEW)/osd_slice_fast.lib \
	  $(SLICE_VIEW)/osd_slice_typical.lib, \
	  for corner in slow fast typical; do \
	    libs="$(SLOW_CELL_LIBS) $(MEMORY_LIBS)"; \
	    test $$corner = fast && libs="$(FAST_CELL_LIBS) $(MEMORY_LIBS)"; \
	    test $$corner = typical && libs="$(TYPICAL_CELL_LIBS) $(MEMORY_LIBS)"; \
	    SDC_VIEW=1 ABSTRACT_LIBS="$$libs" ABSTRACT_ODB=$(SLICE_ABSTRACT_ODB) \
	    ABSTRACT_SDC=constraints/osd_slice.sdc ABSTRACT_RC=$(KIT_DIR)/setRC.tcl \
	    ABSTRACT_RCX=$(KIT_DIR)/rcx_patterns.rules ABSTRACT_SOURCE=$(SLICE_ABSTRACT_SOURCE) \
	    ABSTRACT_NAME=osd_slice ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(SLICE_VIEW) \
	    $(PNR_TOOL) -exit flow/abstract.tcl > $(SLICE)/logs/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(SLICE)/logs/abstract_$$corner.log; exit 1; }; \
	  done)

# Equivalence of the placed netlist (scan flops, chains, repairs) and the RTL
equiv-slice: place-slice
	@mkdir -p $(SLICE)/equiv
	$(call stage,slice-equiv,$(BUILD)/stamps/slice-place $(SLICE_RTL) tools/equiv.py, \
	  $(SLICE)/equiv/report.json, \
	  $(call reference,osd_slice,$(SLICE_RTL),$(SLICE)/synth/reference.v) \
	    > $(SLICE)/logs/reference.log 2>&1 || { tail $(SLICE)/logs/reference.log; exit 1; }; \
	  $(call prove,osd_slice,$(SLICE)/synth/reference.v,$(SLICE)/placed.v,$(SLICE)/synth/stages,$(SLICE)/equiv))

# Equivalence of the final netlist (tree, memory clock buffers, hold buffers
# and the repairs after the tree) and the RTL
equiv-final-slice: final-slice
	@mkdir -p $(SLICE)/equiv_final
	$(call stage,slice-equiv-final,$(BUILD)/stamps/slice-final $(SLICE_RTL) tools/equiv.py, \
	  $(SLICE)/equiv_final/report.json, \
	  $(call reference,osd_slice,$(SLICE_RTL),$(SLICE)/synth/reference.v) \
	    > $(SLICE)/logs/reference.log 2>&1 || { tail $(SLICE)/logs/reference.log; exit 1; }; \
	  $(call prove,osd_slice,$(SLICE)/synth/reference.v,$(SLICE_RESULTS)/6_final.v,$(SLICE)/synth/stages,$(SLICE)/equiv_final))

# gazipur_osd ----------------------------------------------------------------

TOP := $(BUILD)/gazipur_osd
TOP_BASE_RESULTS := $(call RESULTS,gazipur_osd)
TOP_FLOW := flow/kit.mk flow/gazipur_osd/config.mk tools/tools.mk
SLICE_VIEWS := $(SLICE_VIEW)/osd_slice.lef $(SLICE_VIEW)/osd_slice_slow.lib $(SLICE_VIEW)/osd_slice_fast.lib

# The stock flow builds the frozen release 1.0 top; the release 1.1 ECO below
# starts from its final database.
synth-top:
	@mkdir -p $(TOP)/synth $(TOP)/logs
	$(call stage,top-synth,$(TOP_RTL) constraints/gazipur_osd.sdc tools/synth.tcl $(TOP_FLOW), \
	  $(TOP)/synth/gazipur_osd.v, \
	  $(call synthesize,gazipur_osd,$(TOP_RTL),constraints/gazipur_osd.sdc,$(TOP)/synth,osd_slice) \
	  || { tail -20 $(TOP)/synth/synth.log; exit 1; }; \
	  $(call synthesis_summary,$(TOP)/synth))

place-top: synth-top abstract-slice
	@mkdir -p $(TOP_BASE_RESULTS) $(TOP)/logs
	python3 flow/gazipur_osd/floorplan.py --slice-lef $(SLICE_VIEW)/osd_slice.lef \
	  --cells $(TOP)/synth/cells.txt --out $(TOP)/floorplan
	$(call stage,top-floorplan,$(BUILD)/stamps/top-synth $(BUILD)/stamps/slice-abstract $(TOP)/floorplan \
	  $(TOP_FLOW) constraints/gazipur_osd.sdc $(addprefix flow/gazipur_osd/,floorplan.py floorplan.tcl \
	  slices.tcl regions.tcl pdn.tcl pins.tcl) flow/scan_swap.tcl flow/dont_use.tcl flow/export.tcl, \
	  $(TOP_BASE_RESULTS)/2_floorplan.odb $(TOP)/floorplan.def, \
	  cp $(TOP)/synth/gazipur_osd.v $(TOP_BASE_RESULTS)/1_2_yosys.v; \
	  cp constraints/gazipur_osd.sdc $(TOP_BASE_RESULTS)/1_2_yosys.sdc; \
	  $(call flow,gazipur_osd,floorplan,$(FLOORPLAN_STEPS)); \
	  $(call export_def,$(TOP_BASE_RESULTS)/2_floorplan.odb,$(TOP)/floorplan.def))
	$(call stage,top-place,$(BUILD)/stamps/top-floorplan flow/scan_stitch.tcl \
	  flow/gazipur_osd/after_global_place.tcl flow/gazipur_osd/lockup.tcl, \
	  $(TOP_BASE_RESULTS)/3_place.odb $(TOP)/placed.def, \
	  $(call flow,gazipur_osd,place,$(PLACE_STEPS)); \
	  $(call export_def,$(TOP_BASE_RESULTS)/3_place.odb,$(TOP)/placed.def,$(TOP)/placed.v))
	$(call stage,top-report,$(BUILD)/stamps/top-place flow/report_timing.tcl, \
	  $(TOP)/reports/placed/summary.txt, \
	  mkdir -p $(TOP)/reports; $(call report,gazipur_osd,$(TOP_BASE_RESULTS)/3_place.odb,$(TOP)/reports/placed,$(SLICE_VIEW)/osd_slice_slow.lib))
	@cat $(TOP)/reports/placed/summary.txt

# Clock tree balanced to the slices' insertion delay, port budgets, repair
TOP_LOGS := $(TOP)/orfs/logs/asap7/gazipur_osd/base
cts-top: place-top
	$(call stage,top-cts,$(BUILD)/stamps/top-place flow/gazipur_osd/clock_tree.tcl \
	  flow/gazipur_osd/after_tree.tcl flow/scan_restitch.tcl flow/port_buffers.tcl, \
	  $(TOP_BASE_RESULTS)/4_cts.odb $(TOP_BASE_RESULTS)/4_cts.sdc, \
	  $(call flow,gazipur_osd,cts,$(CTS_STEPS)))
	$(call stage,top-cts-report,$(BUILD)/stamps/top-cts flow/report_stage.tcl, \
	  $(TOP)/reports/cts/summary.txt, \
	  $(call stage_report,gazipur_osd,$(TOP_BASE_RESULTS)/4_cts.odb,$(TOP)/reports/cts,placement,,$(SLICE_VIEW)/osd_slice_slow.lib,$(SLICE_VIEW)/osd_slice_fast.lib,u_slice_*/clk))
	@cat $(TOP)/reports/cts/summary.txt

# Global route with repair, judged before the detailed route
grt-top: cts-top
	$(call stage,top-grt,$(BUILD)/stamps/top-cts $(TOP_FLOW) flow/gazipur_osd/global_route.tcl, \
	  $(TOP_BASE_RESULTS)/5_1_grt.odb, \
	  $(call flow,gazipur_osd,grt,5_1_grt))
	$(call stage,top-grt-report,$(BUILD)/stamps/top-grt flow/report_stage.tcl, \
	  $(TOP)/reports/grt/summary.txt, \
	  $(call stage_report,gazipur_osd,$(TOP_BASE_RESULTS)/5_1_grt.odb,$(TOP)/reports/grt,global_routing,$(TOP_LOGS)/5_1_grt.log,$(SLICE_VIEW)/osd_slice_slow.lib,$(SLICE_VIEW)/osd_slice_fast.lib,u_slice_*/clk))
	@cat $(TOP)/reports/grt/summary.txt

# Detailed route to M7, antennas, filler cells; the routed database is kept
# apart as the ECO's start
route-top: grt-top
	$(call stage,top-route,$(BUILD)/stamps/top-grt, \
	  $(TOP_BASE_RESULTS)/5_route.odb $(TOP_BASE_RESULTS)/5_route.sdc $(TOP_BASE_RESULTS)/5_route_routed.odb, \
	  $(call flow,gazipur_osd,route,$(filter-out 5_1_grt,$(ROUTE_STEPS))); \
	  cp $(TOP_BASE_RESULTS)/5_route.odb $(TOP_BASE_RESULTS)/5_route_routed.odb)
	$(call stage,top-route-report,$(BUILD)/stamps/top-route flow/report_stage.tcl, \
	  $(TOP)/reports/route/summary.txt, \
	  $(call stage_report,gazipur_osd,$(TOP_BASE_RESULTS)/5_route.odb,$(TOP)/reports/route,extracted,$(TOP_LOGS)/5_1_grt.log $(TOP_LOGS)/5_2_route.log,$(SLICE_VIEW)/osd_slice_slow.lib,$(SLICE_VIEW)/osd_slice_fast.lib,u_slice_*/clk))
	@cat $(TOP)/reports/route/summary.txt

# ECO on the routed database: repair on extracted wires at SS and FF, the
# touched nets routed again, fillers laid anew; it writes 5_route.odb
eco-top: route-top
	$(call stage,top-eco,$(BUILD)/stamps/top-route $(ECO_SCRIPT), \
	  $(TOP_BASE_RESULTS)/5_route.odb, \
	  ECO_THREADS=$(THREADS) ECO_SLOW_LIBS="$(SLOW_CELL_LIBS) $(SLICE_VIEW)/osd_slice_slow.lib" \
	  ECO_FAST_LIBS="$(FAST_CELL_LIBS) $(SLICE_VIEW)/osd_slice_fast.lib" \
	  ECO_INPUT=$(TOP_BASE_RESULTS)/5_route_routed.odb ECO_OUTPUT=$(TOP_BASE_RESULTS)/5_route.odb \
	  ECO_SDC=constraints/gazipur_osd.sdc ECO_RC=$(KIT_DIR)/setRC.tcl ECO_RCX=$(KIT_DIR)/rcx_patterns.rules \
	  ECO_DONT_USE="$(DONT_USE)" $(PNR_TOOL) -exit $(ECO_SCRIPT) > $(TOP)/logs/eco.log 2>&1 \
	  || { tail -20 $(TOP)/logs/eco.log; exit 1; })
	$(call stage,top-eco-report,$(BUILD)/stamps/top-eco flow/report_stage.tcl, \
	  $(TOP)/reports/eco/summary.txt, \
	  $(call stage_report,gazipur_osd,$(TOP_BASE_RESULTS)/5_route.odb,$(TOP)/reports/eco,extracted,$(TOP)/logs/eco.log,$(SLICE_VIEW)/osd_slice_slow.lib,$(SLICE_VIEW)/osd_slice_fast.lib,u_slice_*/clk))
	@cat $(TOP)/reports/eco/summary.txt

# Final database, DEF, netlist, and the GDS with the slices' layout merged in
final-top-base: eco-top final-slice
	$(call stage,top-final,$(BUILD)/stamps/top-eco $(BUILD)/stamps/slice-final flow/gazipur_osd/final.tcl flow/gds_dates.py, \
	  $(TOP_BASE_RESULTS)/6_final.odb $(TOP_BASE_RESULTS)/6_final.def $(TOP_BASE_RESULTS)/6_final.gds, \
	  $(call flow,gazipur_osd,final,$(FINAL_STEPS)) && python3 flow/gds_dates.py $(TOP_BASE_RESULTS)/6_final.gds)
	$(call stage,top-final-report,$(BUILD)/stamps/top-final flow/report_stage.tcl flow/picture.tcl, \
	  $(TOP)/reports/final/summary.txt $(TOP)/routed_1_0.png, \
	  $(call stage_report,gazipur_osd,$(TOP_BASE_RESULTS)/6_final.odb,$(TOP)/reports/final,extracted,$(TOP_LOGS)/5_1_grt.log $(TOP_LOGS)/5_2_route.log,$(SLICE_VIEW)/osd_slice_slow.lib,$(SLICE_VIEW)/osd_slice_fast.lib,u_slice_*/clk); \
	  QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS) $(SLICE_VIEW)/osd_slice.lef" \
	    PICTURE_DEF=$(TOP_BASE_RESULTS)/6_final.def PICTURE_PNG=$(abspath $(TOP))/routed_1_0.png \
	    PICTURE_RESOLUTION=0.2 openroad -exit flow/picture.tcl > $(TOP)/logs/picture_routed.log 2>&1)
	@cat $(TOP)/reports/final/summary.txt

# Release 1.1: a functional ECO on release 1.0's routed top -----------------

# The base build must be release 1.0's layout, byte for byte: its GDS, DEF
# and netlist against the digests of release 1.0's hand-off.
TOP_RELEASE := release_1_1
TOP_RESULTS := $(BUILD)/gazipur_osd/orfs/results/asap7/gazipur_osd/$(TOP_RELEASE)
TOP_RELEASE_LOGS := $(TOP)/orfs/logs/asap7/gazipur_osd/$(TOP_RELEASE)
RELEASE_BASE := flow/gazipur_osd/release_1_0.sha256
TOP_ECO := $(TOP)/eco_1_1

base-top: final-top-base
	@cd $(TOP_BASE_RESULTS) && sha256sum --quiet -c $(CURDIR)/$(RELEASE_BASE) \
	  || { echo "base-top: the base is not release 1.0's layout"; exit 1; }
	@echo "base-top: GDS, DEF and netlist equal release 1.0's ($(RELEASE_BASE))"

# The patched copy of the sources, made anew beside it and copied over it by
# content, so that a file that stays the same is not rewritten under a run
# that reads it; the stages below judge it by content too.
eco-sources:
	@rm -rf $(ECO_SOURCES).new && mkdir -p $(ECO_SOURCES).new $(ECO_SOURCES) && cp -r rtl tb $(ECO_SOURCES).new/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SOURCES).new -i $(CURDIR)/$$patch || { echo "eco-sources: $$patch does not apply"; exit 1; }; \
	done
	@rsync -rc --delete $(ECO_SOURCES).new/ $(ECO_SOURCES)/ && rm -rf $(ECO_SOURCES).new
	@echo "eco-sources: $(notdir $(ECO_PATCHES)) applied to a copy in $(ECO_SOURCES)"

# Synthesis of the release 1.1 RTL, the netlist that sign-off's equivalence
# check compares with the ECO's result
synth-top-1.1: eco-sources
	@mkdir -p $(TOP)/synth_1_1
	$(call stage,top-synth-1.1,$(TOP_ECO_RTL) constraints/gazipur_osd.sdc tools/synth.tcl $(TOP_FLOW), \
	  $(TOP)/synth_1_1/gazipur_osd.v, \
	  $(call synthesize,gazipur_osd,$(TOP_ECO_RTL),constraints/gazipur_osd.sdc,$(TOP)/synth_1_1,osd_slice) \
	  || { tail -20 $(TOP)/synth_1_1/synth.log; exit 1; }; \
	  $(call synthesis_summary,$(TOP)/synth_1_1))

# The netlist change of eco/release-1.1/eco.tcl on the final database of
# release 1.0, placed and routed by the router's own ECO, then the final steps
# of the stock flow on it. Every other cell keeps its place.
eco-release: base-top synth-top-1.1
	@mkdir -p $(TOP_RESULTS) $(TOP_RELEASE_LOGS) $(TOP_ECO)
	$(call stage,top-eco-1.1,$(BUILD)/stamps/top-final $(RELEASE_BASE) eco/release-1.1/eco.tcl $(FUNCTIONAL_ECO_SCRIPT) \
	  constraints/gazipur_osd.sdc, \
	  $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(TOP_ECO)/changes.txt, \
	  cp $(TOP_BASE_RESULTS)/5_route.sdc $(TOP_RESULTS)/5_route.sdc; \
	  ECO_THREADS=$(THREADS) ECO_SLOW_LIBS="$(SLOW_CELL_LIBS) $(SLICE_VIEW)/osd_slice_slow.lib" \
	  ECO_FAST_LIBS="$(FAST_CELL_LIBS) $(SLICE_VIEW)/osd_slice_fast.lib" \
	  ECO_INPUT=$(TOP_BASE_RESULTS)/6_final.odb ECO_EDIT=eco/release-1.1/eco.tcl \
	  ECO_OUTPUT=$(TOP_RESULTS)/5_route.odb ECO_REPORT=$(TOP_ECO)/changes.txt \
	  ECO_SDC=constraints/gazipur_osd.sdc ECO_RC=$(KIT_DIR)/setRC.tcl ECO_RCX=$(KIT_DIR)/rcx_patterns.rules \
	  ECO_DONT_USE="$(DONT_USE)" $(PNR_TOOL) -exit $(FUNCTIONAL_ECO_SCRIPT) > $(TOP_ECO)/eco.log 2>&1 \
	  || { tail -20 $(TOP_ECO)/eco.log; exit 1; })

# Final database, DEF, netlist and merged GDS of release 1.1
final-top: eco-release final-slice
	$(call stage,top-final-1.1,$(BUILD)/stamps/top-eco-1.1 $(BUILD)/stamps/slice-final flow/gazipur_osd/final.tcl flow/gds_dates.py, \
	  $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.gds, \
	  $(call flow,gazipur_osd,final_1_1,$(FINAL_STEPS),$(TOP_RELEASE)) && python3 flow/gds_dates.py $(TOP_RESULTS)/6_final.gds)
	$(call stage,top-final-1.1-report,$(BUILD)/stamps/top-final-1.1 flow/report_stage.tcl flow/picture.tcl, \
	  $(TOP_ECO)/reports/final/summary.txt $(TOP)/routed.png, \
	  mkdir -p $(TOP_ECO)/reports; $(call stage_report,gazipur_osd,$(TOP_RESULTS)/6_final.odb,$(TOP_ECO)/reports/final,extracted,$(TOP_ECO)/eco.log,$(SLICE_VIEW)/osd_slice_slow.lib,$(SLICE_VIEW)/osd_slice_fast.lib,u_slice_*/clk); \
	  QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS) $(SLICE_VIEW)/osd_slice.lef" \
	    PICTURE_DEF=$(TOP_RESULTS)/6_final.def PICTURE_PNG=$(abspath $(TOP))/routed.png \
	    PICTURE_RESOLUTION=0.2 openroad -exit flow/picture.tcl > $(TOP)/logs/picture_routed.log 2>&1)
	@cat $(TOP_ECO)/reports/final/summary.txt

# Timing of the APB domain, of the crossings, of the registers that the ECO
# added or rewired and of the ports that it drives anew, on release 1.0's and
# release 1.1's final top. It
# reads the final databases as they stand and rebuilds nothing.
ECO_ENDPOINTS := $(addsuffix /D,u_reset_ctrl.u_core_reset_level.stage1$$_DFF_P_ u_reset_ctrl.u_core_reset_level.stage2$$_DFF_P_ \
  u_reset_ctrl.apb_reset_flag$$_DFF_P_ u_reset_ctrl.apb_reset_pend$$_DFF_P_ u_reset_ctrl.u_apb_reset_seen.stage1$$_DFF_P_ \
  u_reset_ctrl.u_apb_reset_seen.stage2$$_DFF_P_ u_reset_ctrl.apb_reset_echo$$_DFF_P_ u_apb_bridge.cut$$_DFF_P_ \
  u_regs.armed$$_DFFE_PP_ u_apb_bridge.req$$_DFFE_PP_ u_apb_bridge.apb_pslverr$$_DFF_P_) seg_tready vin_ready
.PHONY: eco-timing
eco-timing:
	@mkdir -p $(TOP_ECO)
	@for which in base $(TOP_RELEASE); do \
	  APB_THREADS=$(THREADS) APB_SLOW_LIBS="$(SLOW_CELL_LIBS) $(SLICE_VIEW)/osd_slice_slow.lib" \
	  APB_FAST_LIBS="$(FAST_CELL_LIBS) $(SLICE_VIEW)/osd_slice_fast.lib" \
	  APB_ODB=$(BUILD)/gazipur_osd/orfs/results/asap7/gazipur_osd/$$which/6_final.odb APB_SDC=constraints/gazipur_osd.sdc \
	  APB_RC=$(KIT_DIR)/setRC.tcl APB_RCX=$(KIT_DIR)/rcx_patterns.rules APB_DIR=$(TOP_ECO)/apb_$$which \
	  APB_ENDPOINTS='$(ECO_ENDPOINTS)' $(PNR_TOOL) -exit flow/report_apb.tcl > $(TOP_ECO)/apb_$$which.log 2>&1 \
	  || { tail -20 $(TOP_ECO)/apb_$$which.log; exit 1; }; \
	  echo "== $$which"; cat $(TOP_ECO)/apb_$$which/summary.txt; \
	done

# What the ECO changed: cells and nets between the two final DEFs; the 10 um
# windows of the die where the two final GDS files differ, which must all be
# in eco/release-1.1/xor-windows.txt; and the top's LEF and Liberty views of
# release 1.0's final database, written here as make abstract-top writes
# those of release 1.1, against the views of 1.1. It reads the layouts as
# they stand and rebuilds nothing.
.PHONY: eco-compare
TOP_BASE_VIEW := $(TOP_ECO)/views_1_0
eco-compare:
	@mkdir -p $(TOP_ECO) $(TOP_BASE_VIEW)
	python3 scripts/def_compare.py $(TOP_BASE_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.def \
	  --out $(TOP_ECO)/def-changes.txt
	$(PYTHON_EXE) scripts/gds_xor.py --threads 4 --expect eco/release-1.1/xor-windows.txt --out $(TOP_ECO)/xor-windows.txt \
	  $(TOP_BASE_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.gds
	@for corner in slow fast typical; do \
	  libs="$(SLOW_CELL_LIBS) $(SLICE_VIEW)/osd_slice_slow.lib"; \
	  test $$corner = fast && libs="$(FAST_CELL_LIBS) $(SLICE_VIEW)/osd_slice_fast.lib"; \
	  test $$corner = typical && libs="$(TYPICAL_CELL_LIBS) $(SLICE_VIEW)/osd_slice_typical.lib"; \
	  SDC_VIEW=1 ABSTRACT_LIBS="$$libs" ABSTRACT_ODB=$(TOP_BASE_RESULTS)/6_final.odb \
	  ABSTRACT_SDC=constraints/gazipur_osd.sdc ABSTRACT_RC=$(KIT_DIR)/setRC.tcl \
	  ABSTRACT_RCX=$(KIT_DIR)/rcx_patterns.rules ABSTRACT_SOURCE=routed \
	  ABSTRACT_NAME=gazipur_osd ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(TOP_BASE_VIEW) \
	  $(PNR_TOOL) -exit flow/abstract.tcl > $(TOP_BASE_VIEW)/abstract_$$corner.log 2>&1 \
	  || { tail -20 $(TOP_BASE_VIEW)/abstract_$$corner.log; exit 1; }; \
	done
	@{ echo "# generated by make eco-compare: the top's views of release 1.0 ($(TOP_BASE_VIEW)) against those of 1.1 ($(TOP_VIEW))"; \
	  if cmp -s $(TOP_BASE_VIEW)/gazipur_osd.lef $(TOP_VIEW)/gazipur_osd.lef; then echo "LEF: equal"; \
	  else echo "LEF: differs"; diff $(TOP_BASE_VIEW)/gazipur_osd.lef $(TOP_VIEW)/gazipur_osd.lef | head -20; fi; \
	  for corner in slow fast typical; do echo "== Liberty $$corner"; \
	    python3 scripts/lib_compare.py $(TOP_BASE_VIEW)/gazipur_osd_$$corner.lib $(TOP_VIEW)/gazipur_osd_$$corner.lib || exit 1; \
	  done; } > $(TOP_ECO)/views-compare.txt
	@cat $(TOP_ECO)/views-compare.txt
	@echo "eco-compare: $(TOP_ECO)/def-changes.txt $(TOP_ECO)/xor-windows.txt $(TOP_ECO)/views-compare.txt"

# Equivalence of the release 1.1 top's final netlist and its RTL, the slices
# as boxes. As a control, release 1.0's final netlist must fail against the
# same RTL, at the changed registers.
.PHONY: equiv-top equiv-top-control
TOP_REFERENCE := $(TOP_ECO)/equiv_reference/reference.v
top_reference = mkdir -p $(dir $(TOP_REFERENCE)); \
  $(call reference,gazipur_osd,$(TOP_ECO_RTL),$(TOP_REFERENCE),osd_slice) > $(TOP_ECO)/reference.log 2>&1 \
  || { tail $(TOP_ECO)/reference.log; exit 1; }
equiv-top: final-top eco-sources
	$(call stage,top-equiv-1.1,$(BUILD)/stamps/top-final-1.1 $(TOP_ECO_RTL) tools/equiv.py, \
	  $(TOP_ECO)/equiv/report.json, \
	  $(top_reference); \
	  $(call prove,gazipur_osd,$(TOP_REFERENCE),$(TOP_RESULTS)/6_final.v,$(TOP)/synth/stages,$(TOP_ECO)/equiv,clk pclk,rst_n=0 presetn=0))

equiv-top-control: final-top eco-sources
	@$(top_reference)
	@$(call prove,gazipur_osd,$(TOP_REFERENCE),$(TOP_BASE_RESULTS)/6_final.v,$(TOP)/synth/stages,$(TOP_ECO)/equiv_control,clk pclk,rst_n=0 presetn=0) \
	  > $(TOP_ECO)/equiv_control.log 2>&1; status=$$?; tail -3 $(TOP_ECO)/equiv_control.log; \
	  if test $$status -ne 1; then echo "equiv-top-control: no difference found (exit $$status); release 1.0's netlist must differ from the 1.1 RTL"; exit 1; fi; \
	  echo "equiv-top-control: release 1.0's netlist differs from the 1.1 RTL, as it must"

# Final netlists and DEFs of both levels where the project's checks look for
# them (NETLIST_STAGE=final in scripts/checks.mk)
final-views: final-top
	cp $(SLICE_RESULTS)/6_final.v $(SLICE)/final.v
	cp $(SLICE_RESULTS)/6_final.def $(SLICE)/final.def
	cp $(TOP_RESULTS)/6_final.v $(TOP)/final.v
	cp $(TOP_RESULTS)/6_final.def $(TOP)/final.def

# LEF and timing views of the top, each corner in a session of its own, from
# the final database with the slices' views of the same corner
TOP_VIEW := $(TOP)/abstract
abstract-top: final-top
	@mkdir -p $(TOP_VIEW)
	$(call stage,top-abstract,$(BUILD)/stamps/top-final-1.1 $(BUILD)/stamps/slice-abstract flow/abstract.tcl, \
	  $(TOP_VIEW)/gazipur_osd.lef $(TOP_VIEW)/gazipur_osd_slow.lib $(TOP_VIEW)/gazipur_osd_fast.lib \
	  $(TOP_VIEW)/gazipur_osd_typical.lib, \
	  for corner in slow fast typical; do \
	    libs="$(SLOW_CELL_LIBS) $(SLICE_VIEW)/osd_slice_slow.lib"; \
	    test $$corner = fast && libs="$(FAST_CELL_LIBS) $(SLICE_VIEW)/osd_slice_fast.lib"; \
	    test $$corner = typical && libs="$(TYPICAL_CELL_LIBS) $(SLICE_VIEW)/osd_slice_typical.lib"; \
	    SDC_VIEW=1 ABSTRACT_LIBS="$$libs" ABSTRACT_ODB=$(TOP_RESULTS)/6_final.odb \
	    ABSTRACT_SDC=constraints/gazipur_osd.sdc ABSTRACT_RC=$(KIT_DIR)/setRC.tcl \
	    ABSTRACT_RCX=$(KIT_DIR)/rcx_patterns.rules ABSTRACT_SOURCE=routed \
	    ABSTRACT_NAME=gazipur_osd ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(TOP_VIEW) \
	    $(PNR_TOOL) -exit flow/abstract.tcl > $(TOP)/logs/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(TOP)/logs/abstract_$$corner.log; exit 1; }; \
	  done)

# Hand-off views for chip integration -----------------------------------------

# Every file that chip integration receives is listed in
# scripts/handoff_manifest.py, copied into build/handoff from there and
# checked against the list. Each part is made by a stage of its own, whose
# stamp lies in the work folder, and is kept while its inputs are unchanged.
# handoff brings the layouts, their views and the clock report up to date
# first; handoff-views takes them as they stand.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_JOBS ?= 3
HANDOFF_POWER_SHELL ?= openroad
HANDOFF_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MEMORY_LEFS)
HANDOFF_NETLISTS := $(TOP_RESULTS)/6_final.v $(SLICE_RESULTS)/6_final.v
HANDOFF_SPEFS := $(TOP_RESULTS)/6_final.spef $(SLICE_RESULTS)/6_final.spef
HANDOFF_LAYOUTS ?= $(foreach level,$(TOP_RESULTS) $(SLICE_RESULTS),$(addprefix $(level)/6_final.,gds odb def v spef)) \
  $(wildcard $(TOP_VIEW)/* $(SLICE_VIEW)/*) $(BUILD)/clock_report/summary.txt $(BUILD)/clock_report/clock_report.json

# The same test as the stage macro above, with the stamps in the work folder
handoff_stage = @set -e; \
  if $(STAGE) fresh $(HANDOFF_WORK)/stamps/$(1) $(2) $(foreach out,$(3),&& test -e $(out)); then \
    echo "handoff $(1): inputs unchanged, kept"; \
  else \
    echo "handoff $(1): running"; rm -f $(HANDOFF_WORK)/stamps/$(1); \
    $(4); \
    $(STAGE) record $(HANDOFF_WORK)/stamps/$(1); \
  fi

# Plain SDC of one level, a session for each mode. $(call handoff_sdc,level,libs,odb)
handoff_sdc = for mode in func shift; do \
    HANDOFF_LIBS="$(2)" HANDOFF_ODB=$(3) HANDOFF_SDC=constraints/$(1).sdc HANDOFF_NAME=$(1) HANDOFF_MODE=$$mode \
    HANDOFF_DIR=$(HANDOFF_WORK)/sdc $(PNR_TOOL) -exit flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc/$(1)_$$mode.log 2>&1 \
    || { tail -20 $(HANDOFF_WORK)/sdc/$(1)_$$mode.log; exit 1; }; \
  done

.PHONY: handoff-views handoff-bad
handoff: abstract-top clock-report handoff-views

# A rebuild of the layouts while the stages run would mix old and new parts,
# so the layouts' checksums at the start must hold at the end. If they do not,
# the folder loses its SHA256SUMS and fails its check until it is made again.
handoff-views:
	@mkdir -p $(addprefix $(HANDOFF_WORK)/,stamps gds sdc netlist flat_timing activity power scan budgets)
	@sha256sum $(HANDOFF_LAYOUTS) > $(HANDOFF_WORK)/layouts.sha256
	$(call handoff_stage,gds,$(TOP_RESULTS)/6_final.gds $(SLICE_RESULTS)/6_final.gds scripts/handoff_gds.py, \
	  $(HANDOFF_WORK)/gds/check.txt, \
	  python3 scripts/handoff_gds.py --top $(TOP_RESULTS)/6_final.gds --slice $(SLICE_RESULTS)/6_final.gds \
	    > $(HANDOFF_WORK)/gds/check.txt || { cat $(HANDOFF_WORK)/gds/check.txt; exit 1; })
	$(call handoff_stage,sdc,$(TOP_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.odb constraints \
	  $(SLICE_VIEW)/osd_slice_slow.lib $(SIGNOFF_DIR)/sdc.tcl flow/handoff_sdc.tcl flow/kit.mk tools/tools.mk, \
	  $(foreach level,osd_slice gazipur_osd,$(foreach mode,func shift,$(HANDOFF_WORK)/sdc/$(level)_$(mode).sdc)), \
	  $(call handoff_sdc,osd_slice,$(SLOW_CELL_LIBS) $(MEMORY_LIBS),$(SLICE_RESULTS)/6_final.odb); \
	  $(call handoff_sdc,gazipur_osd,$(SLOW_CELL_LIBS) $(SLICE_VIEW)/osd_slice_slow.lib,$(TOP_RESULTS)/6_final.odb))
	$(call handoff_stage,netlist,$(HANDOFF_NETLISTS) scripts/handoff_netlist.py, \
	  $(HANDOFF_WORK)/netlist/gazipur_osd_flat.v $(HANDOFF_WORK)/netlist/spef_map.txt, \
	  python3 scripts/handoff_netlist.py --netlist $(SLICE_RESULTS)/6_final.v --netlist $(TOP_RESULTS)/6_final.v \
	    --block osd_slice=osd_slice.spef --top-spef gazipur_osd.spef --out $(HANDOFF_WORK)/netlist/gazipur_osd_flat.v \
	    --spef-map $(HANDOFF_WORK)/netlist/spef_map.txt)
	$(call handoff_stage,flat-timing,$(HANDOFF_NETLISTS) $(HANDOFF_SPEFS) constraints/gazipur_osd.sdc \
	  $(SIGNOFF_DIR)/sdc.tcl scripts/check_flat_timing.py scripts/flat_timing.tcl flow/kit.mk tools/tools.mk, \
	  $(HANDOFF_WORK)/flat_timing/check.log, \
	  $(call flat_timing,$(SLICE_INSTANCES)) --sdc constraints/gazipur_osd.sdc --jobs $(HANDOFF_JOBS) \
	    --work $(HANDOFF_WORK)/flat_timing > $(HANDOFF_WORK)/flat_timing/check.log \
	    || { cat $(HANDOFF_WORK)/flat_timing/check.log; exit 1; })
	$(call handoff_stage,budgets,$(HANDOFF_WORK)/stamps/flat-timing $(HANDOFF_WORK)/stamps/sdc \
	  $(TOP_RESULTS)/6_final.def $(SLICE_VIEW)/osd_slice.lef scripts/handoff_budgets.py, \
	  $(HANDOFF_WORK)/budgets/slice_budgets.txt, \
	  python3 scripts/handoff_budgets.py --sdc $(HANDOFF_WORK)/sdc/osd_slice_func.sdc \
	    $(HANDOFF_WORK)/sdc/osd_slice_shift.sdc --flat $(HANDOFF_WORK)/flat_timing --def $(TOP_RESULTS)/6_final.def \
	    --slice-lef $(SLICE_VIEW)/osd_slice.lef --out $(HANDOFF_WORK)/budgets/slice_budgets.txt \
	    > $(HANDOFF_WORK)/budgets/budgets.log || { cat $(HANDOFF_WORK)/budgets/budgets.log; exit 1; })
	$(call handoff_stage,activity,$(HANDOFF_NETLISTS) $(wildcard tb/osd_tb*.sv) rtl/macros scripts/power_activity.py \
	  scripts/saif.py scripts/simulation.py tools/tools.mk, \
	  $(HANDOFF_WORK)/activity/workload.saif $(HANDOFF_WORK)/activity/idle.saif, \
	  python3 scripts/power_activity.py --simulator '$(SIMULATE_NETLIST)' --dump '$(SIMULATE_DUMP)' \
	    --netlist $(TOP_RESULTS)/6_final.v --netlist $(SLICE_RESULTS)/6_final.v --work $(HANDOFF_WORK)/activity \
	    > $(HANDOFF_WORK)/activity/activity.log || { cat $(HANDOFF_WORK)/activity/activity.log; exit 1; })
	$(call handoff_stage,power,$(HANDOFF_WORK)/stamps/activity $(HANDOFF_NETLISTS) $(HANDOFF_SPEFS) constraints \
	  $(SLICE_VIEW)/osd_slice_typical.lib $(SLICE_VIEW)/osd_slice.lef $(SIGNOFF_DIR)/sdc.tcl scripts/power.tcl \
	  scripts/power_ratio.py scripts/handoff_power.py flow/kit.mk, \
	  $(HANDOFF_WORK)/power/power.txt $(HANDOFF_WORK)/power/power.json, \
	  python3 scripts/handoff_power.py --activity $(HANDOFF_WORK)/activity \
	    --slice-netlist $(SLICE_RESULTS)/6_final.v --slice-spef $(SLICE_RESULTS)/6_final.spef \
	    --top-netlist $(TOP_RESULTS)/6_final.v --top-spef $(TOP_RESULTS)/6_final.spef \
	    --lefs "$(HANDOFF_LEFS)" --libs "$(TYPICAL_CELL_LIBS) $(MEMORY_LIBS)" \
	    --slice-lib $(SLICE_VIEW)/osd_slice_typical.lib --slice-lef $(SLICE_VIEW)/osd_slice.lef \
	    --shell $(HANDOFF_POWER_SHELL) --jobs $(HANDOFF_JOBS) --work $(HANDOFF_WORK)/power/sessions \
	    --out $(HANDOFF_WORK)/power/power.txt > $(HANDOFF_WORK)/power/power.log \
	    || { cat $(HANDOFF_WORK)/power/power.log; exit 1; })
	$(call handoff_stage,scan,$(HANDOFF_NETLISTS) scripts/scan_chains.py scripts/check_scan_shift.py \
	  scripts/simulation.py, \
	  $(HANDOFF_WORK)/scan/scan_chains.txt $(HANDOFF_WORK)/scan/scan_chains.json, \
	  python3 scripts/scan_chains.py --netlist $(TOP_RESULTS)/6_final.v --slice-netlist $(SLICE_RESULTS)/6_final.v \
	    --out $(HANDOFF_WORK)/scan/scan_chains.txt > /dev/null || { cat $(HANDOFF_WORK)/scan/scan_chains.txt; exit 1; })
	$(call handoff_stage,assemble,$(shell python3 scripts/handoff_manifest.py sources) scripts/handoff_manifest.py, \
	  $(HANDOFF)/SHA256SUMS, \
	  python3 scripts/handoff_manifest.py assemble --out $(HANDOFF))
	@sha256sum --check --quiet $(HANDOFF_WORK)/layouts.sha256 || { rm -f $(HANDOFF)/SHA256SUMS; \
	  echo "handoff: the layouts changed while the hand-off was made; make it again"; exit 1; }
	python3 scripts/check_handoff.py $(HANDOFF)

# The hand-off checks on bad inputs, each of which must fail: the folder
# without a file and with a changed one (hard-linked copies, so the views are
# not copied again), a layout that changes while the hand-off is made, the
# slice's GDS less one shape, the chains with two scan inputs swapped, the
# flat netlist without the slice's module, the budgets from the top's SDC,
# and the power without its activity. The changing layout is a stand-in file
# rewritten two seconds into a run whose stages are all kept, which takes
# several seconds to digest its inputs.
HANDOFF_BAD := $(HANDOFF_WORK)/bad
expect_failure = status=$$?; cat $(1); test $$status -eq 1 && grep -q $(2) $(1)
handoff-bad:
	@rm -rf $(HANDOFF_BAD); mkdir -p $(HANDOFF_BAD)
	cp -al $(HANDOFF) $(HANDOFF_BAD)/missing
	rm $(HANDOFF_BAD)/missing/osd_slice_fast.lib
	python3 scripts/check_handoff.py $(HANDOFF_BAD)/missing > $(HANDOFF_BAD)/missing.log; \
	  $(call expect_failure,$(HANDOFF_BAD)/missing.log,'^check_handoff: osd_slice_fast.lib is missing$$')
	cp -al $(HANDOFF) $(HANDOFF_BAD)/changed
	rm $(HANDOFF_BAD)/changed/spef_map.txt
	sed 's/^u_slice_5 /u_slice_6 /' $(HANDOFF)/spef_map.txt > $(HANDOFF_BAD)/changed/spef_map.txt
	python3 scripts/check_handoff.py $(HANDOFF_BAD)/changed > $(HANDOFF_BAD)/changed.log; \
	  $(call expect_failure,$(HANDOFF_BAD)/changed.log,'^check_handoff: spef_map.txt does not match its SHA-256')
	cp -al $(HANDOFF) $(HANDOFF_BAD)/rebuilt
	echo before > $(HANDOFF_BAD)/layout.txt
	(sleep 2; echo after > $(HANDOFF_BAD)/layout.txt) & \
	  $(MAKE) --no-print-directory handoff-views HANDOFF=$(HANDOFF_BAD)/rebuilt \
	    HANDOFF_LAYOUTS=$(HANDOFF_BAD)/layout.txt > $(HANDOFF_BAD)/rebuilt.log 2>&1; status=$$?; wait; \
	  cat $(HANDOFF_BAD)/rebuilt.log; test $$status -ne 0 && test ! -e $(HANDOFF_BAD)/rebuilt/SHA256SUMS \
	  && grep -q '^handoff: the layouts changed while the hand-off was made' $(HANDOFF_BAD)/rebuilt.log
	python3 tests/fixtures/drop_gds_shape.py $(SLICE_RESULTS)/6_final.gds $(HANDOFF_BAD)/osd_slice_cut.gds
	python3 scripts/handoff_gds.py --top $(TOP_RESULTS)/6_final.gds --slice $(HANDOFF_BAD)/osd_slice_cut.gds \
	  > $(HANDOFF_BAD)/gds.log; $(call expect_failure,$(HANDOFF_BAD)/gds.log,'differ in cell osd_slice')
	python3 tests/fixtures/swap_scan_inputs.py $(TOP_RESULTS)/6_final.v $(HANDOFF_BAD)/gazipur_osd_swapped.v
	python3 scripts/scan_chains.py --netlist $(HANDOFF_BAD)/gazipur_osd_swapped.v \
	  --slice-netlist $(SLICE_RESULTS)/6_final.v --out $(HANDOFF_BAD)/scan_chains.txt > /dev/null; \
	  $(call expect_failure,$(HANDOFF_BAD)/scan_chains.txt,'^scan_chains: expected one lockup latch')
	python3 scripts/handoff_netlist.py --netlist $(TOP_RESULTS)/6_final.v --block osd_slice=osd_slice.spef \
	  --top-spef gazipur_osd.spef --out $(HANDOFF_BAD)/flat.v --spef-map $(HANDOFF_BAD)/spef_map.txt \
	  > $(HANDOFF_BAD)/netlist.log; $(call expect_failure,$(HANDOFF_BAD)/netlist.log,'needs module osd_slice')
	python3 scripts/handoff_budgets.py --sdc $(HANDOFF_WORK)/sdc/gazipur_osd_func.sdc \
	  $(HANDOFF_WORK)/sdc/gazipur_osd_shift.sdc --flat $(HANDOFF_WORK)/flat_timing --def $(TOP_RESULTS)/6_final.def \
	  --slice-lef $(SLICE_VIEW)/osd_slice.lef --out $(HANDOFF_BAD)/budgets.txt > $(HANDOFF_BAD)/budgets.log; \
	  $(call expect_failure,$(HANDOFF_BAD)/budgets.log,'^handoff_budgets: no func budget for')
	mkdir -p $(HANDOFF_BAD)/no_activity
	python3 scripts/handoff_power.py --activity $(HANDOFF_BAD)/no_activity \
	  --slice-netlist $(SLICE_RESULTS)/6_final.v --slice-spef $(SLICE_RESULTS)/6_final.spef \
	  --top-netlist $(TOP_RESULTS)/6_final.v --top-spef $(TOP_RESULTS)/6_final.spef --lefs "$(HANDOFF_LEFS)" \
	  --libs "$(TYPICAL_CELL_LIBS) $(MEMORY_LIBS)" --slice-lib $(SLICE_VIEW)/osd_slice_typical.lib \
	  --slice-lef $(SLICE_VIEW)/osd_slice.lef --work $(HANDOFF_BAD)/power --out $(HANDOFF_BAD)/power.txt \
	  > $(HANDOFF_BAD)/power.log; $(call expect_failure,$(HANDOFF_BAD)/power.log,'workload.saif is missing')
	@echo "handoff-bad: the missing and changed files, the changing layout, the cut GDS, the swapped chains," \
	  "the lone top netlist, the top's SDC as the slice's and the missing activity were caught"

# Feed points of the top's drop analysis at the assumed bumps. The M9 straps
# are the same from the floorplan on; the file is committed.
power-sources: place-top
	python3 scripts/bump_sources.py --def $(TOP)/floorplan.def --out signoff/gazipur_osd.power.toml

check-top: place-top
	@$(call check,gazipur_osd,$(TOP_BASE_RESULTS)/3_place.odb,$(SLICE_VIEW)/osd_slice_slow.lib)

# Flat timing of both levels' final netlists with their extracted parasitics,
# each slice instance with its own copy of the slice's SPEF. Four sessions
# (two modes, two corners) run at once, one thread each.
FLAT := $(BUILD)/flat_timing
FLAT_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
SLICE_INSTANCES := $(foreach index,0 1 2 3 4 5 6 7,u_slice_$(index))
flat_timing = python3 scripts/check_flat_timing.py --tool $(PNR_TOOL) --top gazipur_osd \
  --netlist $(FLAT_TOP_NETLIST) --netlist $(SLICE_RESULTS)/6_final.v --top-spef $(FLAT_TOP_SPEF) \
  $(foreach instance,$(1),--block-spef $(instance)=$(SLICE_RESULTS)/6_final.spef) \
  --slow-libs "$(SLOW_CELL_LIBS) $(MEMORY_LIBS)" --fast-libs "$(FAST_CELL_LIBS) $(MEMORY_LIBS)" \
  --typical-cells "$(MEMORIES)" --jobs 4 --threads 1

flat-timing:
	@mkdir -p $(FLAT)
	python3 scripts/pending.py --key flat_timing -- $(call flat_timing,$(SLICE_INSTANCES)) \
	  --sdc constraints/gazipur_osd.sdc --work $(FLAT)

# The flat check must fail without the SPEF of u_slice_5, and with core_clk
# at 600 ps. The SDC has no variable for the period, so a wrapper in the work
# folder reads it and then makes core_clk anew. Neither run touches
# signoff/pending.
flat-timing-bad:
	@mkdir -p $(FLAT)/bad
	$(call flat_timing,$(filter-out u_slice_5,$(SLICE_INSTANCES))) --sdc constraints/gazipur_osd.sdc \
	  --modes func --corners slow --work $(FLAT)/bad/no_spef > $(FLAT)/bad/no_spef.log; status=$$?; \
	  cat $(FLAT)/bad/no_spef.log; test $$status -eq 1 && grep -q '^check_flat_timing: u_slice_5 has no SPEF' \
	  $(FLAT)/bad/no_spef.log && grep -q '^check_flat_timing: [0-9]* loaded nets have no parasitics' \
	  $(FLAT)/bad/no_spef.log
	printf 'source constraints/gazipur_osd.sdc\ncreate_clock -name core_clk -period 600.0 [get_ports clk]\n' \
	  > $(FLAT)/bad/fast_clock.sdc
	$(call flat_timing,$(SLICE_INSTANCES)) --sdc $(FLAT)/bad/fast_clock.sdc --modes func --corners slow \
	  --work $(FLAT)/bad/fast_clock > $(FLAT)/bad/fast_clock.log; status=$$?; \
	  cat $(FLAT)/bad/fast_clock.log; test $$status -eq 1 && grep -q 'core_clk=600.0' $(FLAT)/bad/fast_clock.log \
	  && grep -q '^check_flat_timing: setup WNS -' $(FLAT)/bad/fast_clock.log
	@echo "flat-timing-bad: the missing SPEF and the faster clock were caught"

# Clock arrival and skew of each level alone and of both flat, at SS and FF in
# both modes, from the final netlists and SPEFs. CLOCK_BUILD points the report
# at another build folder; CLOCK_COMPARE names an earlier report's JSON to
# set the figures against.
.PHONY: clock-report clock-report-bad
CLOCK_BUILD ?= $(BUILD)
CLOCK_OUT ?= $(BUILD)/clock_report
CLOCK_SLICE_RESULTS ?= $(CLOCK_BUILD)/osd_slice/orfs/results/asap7/osd_slice/base
CLOCK_TOP_RESULTS ?= $(CLOCK_BUILD)/gazipur_osd/orfs/results/asap7/gazipur_osd/$(TOP_RELEASE)
CLOCK_SLICE_VIEW ?= $(CLOCK_BUILD)/osd_slice/abstract
CLOCK_COMPARE ?=
clock_report = python3 scripts/clock_report.py --tool $(PNR_TOOL) \
  --slice-netlist $(CLOCK_SLICE_RESULTS)/6_final.v --slice-spef $(CLOCK_SLICE_RESULTS)/6_final.spef \
  --top-netlist $(CLOCK_TOP_RESULTS)/6_final.v --top-spef $(CLOCK_TOP_RESULTS)/6_final.spef \
  $(foreach instance,$(1),--block-spef $(instance)=$(CLOCK_SLICE_RESULTS)/6_final.spef) \
  --slow-libs "$(SLOW_CELL_LIBS) $(MEMORY_LIBS)" --fast-libs "$(FAST_CELL_LIBS) $(MEMORY_LIBS)" \
  --slow-view $(CLOCK_SLICE_VIEW)/osd_slice_slow.lib --fast-view $(CLOCK_SLICE_VIEW)/osd_slice_fast.lib \
  --jobs 4 --threads 1

clock-report:
	@mkdir -p $(CLOCK_OUT)
	$(call clock_report,$(SLICE_INSTANCES)) --work $(CLOCK_OUT) $(if $(CLOCK_COMPARE),--compare $(CLOCK_COMPARE))

# The report must fail on the flat view without the SPEF of u_slice_5, and on
# the slice with its lane's clock gate cut from the tree by a wrapper SDC, so
# that the registers behind it have no clock arrival.
clock-report-bad:
	@mkdir -p $(CLOCK_OUT)/bad
	$(call clock_report,$(filter-out u_slice_5,$(SLICE_INSTANCES))) --views flat --modes func --corners slow \
	  --work $(CLOCK_OUT)/bad/no_spef > $(CLOCK_OUT)/bad/no_spef.log; status=$$?; \
	  cat $(CLOCK_OUT)/bad/no_spef.log; test $$status -eq 1 && grep -q '^clock_report: u_slice_5 has no SPEF' \
	  $(CLOCK_OUT)/bad/no_spef.log && grep -q '^clock_report: [0-9]* loaded nets have no parasitics' \
	  $(CLOCK_OUT)/bad/no_spef.log
	printf 'source constraints/osd_slice.sdc\nset_disable_timing [get_cells u_lane_gate.u_icg]\n' \
	  > $(CLOCK_OUT)/bad/gate_cut.sdc
	$(call clock_report,$(SLICE_INSTANCES)) --slice-sdc $(CLOCK_OUT)/bad/gate_cut.sdc --views slice \
	  --modes func --corners fast --work $(CLOCK_OUT)/bad/gate_cut > $(CLOCK_OUT)/bad/gate_cut.log; status=$$?; \
	  cat $(CLOCK_OUT)/bad/gate_cut.log; test $$status -eq 1 \
	  && grep -q '^clock_report: [0-9]* clock pins have no arrival' $(CLOCK_OUT)/bad/gate_cut.log
	@echo "clock-report-bad: the missing SPEF and the cut clock gate were caught"

# Checks and pictures --------------------------------------------------------

# The floorplan check must pass on the layout and fail on a copy with one
# slice pin moved off the spine edge.
# The scan reorder after the tree, on a database with one scan input moved
# onto another's net: it must stop
check-restitch: cts-slice
	RESTITCH_ODB=$(SLICE_RESULTS)/4_cts.odb PROJECT_DIR=$(CURDIR) \
	  $(PNR_TOOL) -exit flow/scan_restitch_bad.tcl > $(SLICE)/logs/restitch_bad.log 2>&1; \
	  status=$$?; grep -E '^(bad input|scan restitch)' $(SLICE)/logs/restitch_bad.log; test $$status -eq 0

check-floorplan:
	python3 scripts/check_floorplan.py --level osd_slice --def $(SLICE)/placed.def \
	  --floorplan $(SLICE)/floorplan/floorplan.json --config flow/osd_slice/config.mk
	python3 tests/fixtures/move_pin.py $(SLICE)/placed.def $(SLICE)/moved_pin.def
	python3 scripts/check_floorplan.py --level osd_slice --def $(SLICE)/moved_pin.def \
	  --floorplan $(SLICE)/floorplan/floorplan.json --config flow/osd_slice/config.mk \
	  > $(SLICE)/logs/moved_pin.log; status=$$?; cat $(SLICE)/logs/moved_pin.log; \
	  test $$status -eq 1 && grep -q 'off it: seg_valid' $(SLICE)/logs/moved_pin.log \
	  && echo "check-floorplan: the moved pin was caught"
	@if test -e $(TOP)/placed.def; then \
	  python3 scripts/check_floorplan.py --level gazipur_osd --def $(TOP)/placed.def \
	    --floorplan $(TOP)/floorplan/floorplan.json --config flow/gazipur_osd/config.mk; \
	else \
	  echo "check-floorplan: gazipur_osd is not placed yet"; exit 1; \
	fi

PICTURE_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MEMORY_LEFS)

pictures:
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(SLICE)/placed.def \
	  PICTURE_PNG=$(abspath $(SLICE))/placed.png PICTURE_RESOLUTION=0.15 \
	  openroad -exit flow/picture.tcl > $(SLICE)/logs/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS) $(SLICE_VIEW)/osd_slice.lef" \
	  PICTURE_DEF=$(TOP)/placed.def PICTURE_PNG=$(abspath $(TOP))/placed.png PICTURE_RESOLUTION=0.2 \
	  openroad -exit flow/picture.tcl > $(TOP)/logs/picture.log 2>&1
	@ls -l $(SLICE)/placed.png $(TOP)/placed.png

# Small copies of the placed pictures for the README, committed in doc/pictures.
# The layouts are drawn fine enough to show the cells, then scaled down.
doc-pictures: pictures
	@mkdir -p doc/pictures
	convert $(SLICE)/placed.png -resize 640x -colors 64 -strip doc/pictures/osd_slice_placed.png
	convert $(TOP)/placed.png -resize 480x -colors 64 -strip doc/pictures/gazipur_osd_placed.png
	if test -e $(SLICE)/routed.png; then \
	  convert $(SLICE)/routed.png -resize 640x -colors 64 -strip doc/pictures/osd_slice_routed.png; fi
	if test -e $(TOP)/routed.png; then \
	  convert $(TOP)/routed.png -resize 480x -colors 64 -strip doc/pictures/gazipur_osd_routed.png; fi
	@ls -l doc/pictures

# CI: osd_slice from the RTL through placement, its checks and its proof
ci-flow: place-slice check-slice equiv-slice
	python3 scripts/check_floorplan.py --level osd_slice --def $(SLICE)/placed.def \
	  --floorplan $(SLICE)/floorplan/floorplan.json --config flow/osd_slice/config.mk

# Tests ----------------------------------------------------------------------

# The whole test sequence that CI runs, with a line a step and a count
test:
	python3 scripts/test_all.py

# Sign-off ------------------------------------------------------------------

# Every level from the RTL to GDS, the sign-off command on the slice and then
# the top (whose levels check reads the slice's run), and beside them the
# project's own checks on the final netlists, whose log is printed at the end.
# Each step runs even when one before it failed, and the target fails if any
# did.
SIGNOFF_THREADS ?= 4
SIGNOFF_ARGS ?=
OWN_CHECKS_LOG := $(BUILD)/own_checks.log
signoff:
	@status=0; \
	$(MAKE) --no-print-directory final-views equiv-final-slice handoff THREADS=$(THREADS) || status=1; \
	{ own=0; $(MAKE) --no-print-directory flat-timing || own=1; \
	  $(MAKE) --no-print-directory -f scripts/checks.mk NETLIST_STAGE=final check-scan-shift \
	    check-reset-netlist check-read-latency-netlist check-slice-bench-netlist check-slvt power-activity \
	    check-power-ratio || own=1; \
	  echo "own checks: exit $$own"; exit $$own; } > $(OWN_CHECKS_LOG) 2>&1 & checks=$$!; \
	signoff run signoff/osd_slice.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/gazipur_osd_1_1.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || status=1; \
	wait $$checks || status=1; \
	echo "own checks on the final netlists ($(OWN_CHECKS_LOG)):"; cat $(OWN_CHECKS_LOG); \
	echo "signoff/pending:"; if [ -s signoff/pending ]; then cat signoff/pending; else echo "  no rows"; fi; \
	exit $$status

# Kurnool-TGL implementation flow

TOP := tgl
BUILD := build/$(TOP)
THREADS ?= 8
PERIOD_PS ?= 1250
SDC ?= constraints/flow.sdc
SDC_FILES := $(SDC) $(filter-out $(SDC),$(wildcard constraints/common.sdc))
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
STAGE := scripts/stage
PYTHON ?= python3

# Sources, from the design description
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Cells: LVT gives the flops and the clock tree, RVT and SLVT serve the logic
VT_TAGS := L R SL
vt_libs = $(foreach vt,$(VT_TAGS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
LIB_SLOW := $(call vt_libs,SS)
LIB_FAST := $(call vt_libs,FF)
DFF_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
CELL_LEFS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Macros: only typical views exist, so slow and fast read the same Liberty
MACROS := fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46
MACRO_LIBS := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
MACRO_LEFS := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)

# Cells kept out of synthesis and repair
# DFFHQx4 has no scan twin. The platform's own list bars the xp cells and the scan
# flops, and is repeated here because the platform file would overwrite it.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*
ABC_DRIVER := BUFx2_ASAP7_75t_L
ABC_LOAD_FF := 3.898
TIEHI := TIEHIx1_ASAP7_75t_L H
TIELO := TIELOx1_ASAP7_75t_L L
MIN_BUF := BUFx2_ASAP7_75t_L A Y

export TOP BUILD THREADS PERIOD_PS SDC PLATFORM_DIR RTL_FILES LIB_SLOW LIB_FAST DFF_LIB CELL_LEFS CELL_GDS
export TECH_LEF MACROS MACRO_LIBS MACRO_LEFS DONT_USE ABC_DRIVER ABC_LOAD_FF TIEHI TIELO MIN_BUF

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
# The clock tree's and the ECO's procedures are read only by their own stages
FLOW_LIB := $(filter-out flow/lib/clock.tcl flow/lib/eco.tcl,$(wildcard flow/lib/*.tcl)) flow/tgl/setup.tcl
SETTINGS := -v THREADS -v PERIOD_PS -v DONT_USE -v VT_TAGS

# Draw a stage's layout as a small picture
picture = klayout -zz -rd rectangles=$(BUILD)/$(1).rects -rd dbu=1000 -rd png=$(BUILD)/$(1).png -rd width=1000 \
  -r flow/picture.py

.PHONY: all synth floorplan place cts groute route final gds views eco timing ci-flow ci ci-sources units check-floorplan check-floorplan-fault bench bist-sweep signoff clean

all: views

synth:
	@mkdir -p $(BUILD)/logs
	@$(STAGE) synth $(BUILD)/logs/synth.log $(foreach f,$(RTL_FILES),-i $(f)) -i flow/synth.tcl \
	  -o $(BUILD)/synth.v $(SETTINGS) -v RTL_FILES -- yosys -c flow/synth.tcl
	@cat $(BUILD)/synth_cells.txt

floorplan: synth
	@$(STAGE) floorplan $(BUILD)/logs/floorplan.log -i $(BUILD)/synth.v $(foreach f,$(SDC_FILES),-i $(f)) -i flow/tgl/floorplan.tcl \
	  -i flow/tgl/pdn.tcl $(foreach f,$(FLOW_LIB),-i $(f)) -o $(BUILD)/floorplan.odb $(SETTINGS) \
	  -- $(OPENROAD) flow/tgl/floorplan.tcl
	@$(call picture,floorplan)

place: floorplan
	@$(STAGE) place $(BUILD)/logs/place.log -i $(BUILD)/floorplan.odb $(foreach f,$(SDC_FILES),-i $(f)) -i flow/tgl/place.tcl \
	  -i flow/tgl/scan.tcl $(foreach f,$(FLOW_LIB),-i $(f)) -o $(BUILD)/place.odb $(SETTINGS) \
	  -- $(OPENROAD) flow/tgl/place.tcl
	@$(call picture,place)

cts: place
	@$(STAGE) cts_tree $(BUILD)/logs/cts_tree.log -i $(BUILD)/place.odb $(foreach f,$(SDC_FILES),-i $(f)) -i flow/tgl/clock.tcl \
	  -i flow/lib/clock.tcl -i flow/tgl/scan.tcl -i flow/tgl/scan_order.tcl $(foreach f,$(FLOW_LIB),-i $(f)) \
	  -o $(BUILD)/cts_tree.odb -o $(BUILD)/scan_chains_tree.txt $(SETTINGS) -- $(OPENROAD) flow/tgl/clock.tcl
	@$(STAGE) cts $(BUILD)/logs/cts.log -i $(BUILD)/cts_tree.odb $(foreach f,$(SDC_FILES),-i $(f)) -i flow/tgl/clock_repair.tcl \
	  -i flow/lib/clock.tcl $(foreach f,$(FLOW_LIB),-i $(f)) -o $(BUILD)/cts.odb $(SETTINGS) \
	  -- $(OPENROAD) flow/tgl/clock_repair.tcl

groute: cts
	@$(STAGE) groute $(BUILD)/logs/groute.log -i $(BUILD)/cts.odb $(foreach f,$(SDC_FILES),-i $(f)) -i flow/tgl/global_route.tcl \
	  -i flow/tgl/global_route_repair.tcl -i flow/lib/clock.tcl $(foreach f,$(FLOW_LIB),-i $(f)) -o $(BUILD)/global_route.odb -o $(BUILD)/guide_usage.txt $(SETTINGS) \
	  -- $(OPENROAD) flow/tgl/global_route.tcl
	@klayout -zz -rd usage=$(BUILD)/guide_usage.txt -rd layer=M2 -rd rectangles=$(BUILD)/place.rects \
	  -rd png=$(BUILD)/guide_usage_m2.png -rd width=1000 -r flow/usage_picture.py

# Detailed routing, with its own thread count
# The router's memory peaks near 32 GB, so it runs alone with most of the cores.
ROUTE_THREADS ?= 14
route: groute
	@$(STAGE) route $(BUILD)/logs/route.log -i $(BUILD)/global_route.odb $(foreach f,$(SDC_FILES),-i $(f)) -i flow/tgl/route.tcl \
	  $(foreach f,$(FLOW_LIB),-i $(f)) -o $(BUILD)/route.odb $(SETTINGS) -v ROUTE_THREADS \
	  -- openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/tgl/route.tcl

# ECO round on the routed database: slew, setup and hold on extracted wires
eco: route
	@$(STAGE) eco $(BUILD)/logs/eco.log -i $(BUILD)/route.odb $(foreach f,$(SDC_FILES),-i $(f)) -i flow/tgl/eco.tcl \
	  -i flow/tgl/eco_repair.tcl -i flow/tgl/extract.tcl -i flow/lib/eco.tcl -i flow/lib/clock.tcl $(foreach f,$(FLOW_LIB),-i $(f)) -o $(BUILD)/eco.odb $(SETTINGS) -v ROUTE_THREADS \
	  -- openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/tgl/eco.tcl

final: eco
	@$(STAGE) final $(BUILD)/logs/final.log -i $(BUILD)/eco.odb $(foreach f,$(SDC_FILES),-i $(f)) -i flow/tgl/finish.tcl -i flow/lib/eco.tcl \
	  $(foreach f,$(FLOW_LIB),-i $(f)) -o $(BUILD)/final.odb -o $(BUILD)/final.def -o $(BUILD)/final.v \
	  $(SETTINGS) -- $(OPENROAD) flow/tgl/finish.tcl

# Stream the layout with the platform's layer map, cells kept as instances
gds: final
	@$(STAGE) gds $(BUILD)/logs/gds.log -i $(BUILD)/final.def -i flow/pin_metal.py -o $(BUILD)/final.gds \
	  -- sh -c '$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(BUILD)/klayout.lyt --lef-files $(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)) \
	    --reference-dir $(BUILD) && \
	  GDS_ALLOW_EMPTY="fake.*" klayout -zz -rd design_name=$(TOP) -rd in_def=$(BUILD)/final.def -rd in_files="$(CELL_GDS)" \
	    -rd seal_file= -rd layer_map= -rd tech_file=$(BUILD)/klayout.lyt -rd out_file=$(BUILD)/final.gds \
	    -rd config_file= -r $(FLOW_HOME)/util/def2stream.py && \
	  klayout -zz -rd gds=$(BUILD)/final.gds -r flow/pin_metal.py'
	@klayout -zz -rd gds=$(BUILD)/final.gds -rd rectangles=$(BUILD)/final.rects -rd png=$(BUILD)/routed.png -rd width=1200 \
	  -r flow/route_picture.py

# Views: the abstract, netlist, parasitics and layout, then one timing model a mode and corner
# A model alone in its session takes only its own corner's delays. Each header names VIEW_RUN
# (set it to the run record's title) and the commit.
VIEW_RUN ?= $(BUILD)
VIEW_COMMIT := $(shell git rev-parse --short HEAD 2>/dev/null)
VIEW_MODES := func capture shift bist
VIEW_CORNERS := slow fast
export VIEW_RUN VIEW_COMMIT

define view_model
	@$(STAGE) views_$(1)_$(2) $(BUILD)/logs/views_$(1)_$(2).log -i $(BUILD)/final.odb -i $(BUILD)/views/tgl_$(2).spef \
	  -i constraints/$(1).sdc -i constraints/common.sdc -i flow/tgl/views.tcl $(foreach f,$(FLOW_LIB),-i $(f)) \
	  -o $(BUILD)/views/tgl_$(1)_$(2).lib $(if $(filter slow,$(2)),-o $(BUILD)/views/tgl_$(1).sdc) \
	  $(SETTINGS) -v VIEW_RUN -v VIEW_COMMIT -- env VIEW=model MODE=$(1) CORNER=$(2) $(OPENROAD) flow/tgl/views.tcl

endef

views: gds
	@$(STAGE) views_abstract $(BUILD)/logs/views_abstract.log -i $(BUILD)/final.odb -i $(BUILD)/final.v \
	  -i $(BUILD)/final.gds -i $(BUILD)/views/tgl.spef -i flow/tgl/views.tcl $(foreach f,$(FLOW_LIB),-i $(f)) \
	  -o $(BUILD)/views/tgl.lef -o $(BUILD)/views/tgl.v -o $(BUILD)/views/tgl.gds \
	  -o $(BUILD)/views/tgl_slow.spef -o $(BUILD)/views/tgl_fast.spef $(SETTINGS) -v VIEW_RUN -v VIEW_COMMIT \
	  -- env VIEW=abstract $(OPENROAD) flow/tgl/views.tcl
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call view_model,$(mode),$(corner))))

# Timing of a stage's database in one mode, e.g. make timing TIMING_STAGE=place TIMING_MODE=func
TIMING_STAGE ?= place
TIMING_MODE ?= func
export TIMING_STAGE TIMING_MODE
timing:
	@mkdir -p $(BUILD)/logs
	$(OPENROAD) flow/tgl/timing.tcl > $(BUILD)/logs/timing_$(TIMING_STAGE)_$(TIMING_MODE).log 2>&1
	@cat $(BUILD)/$(TIMING_STAGE)_$(TIMING_MODE).rpt

# Flow checks for every landing: through global placement with scan
ci-flow: place
	@$(STAGE) ci_checks $(BUILD)/logs/ci_checks.log -i $(BUILD)/place.odb $(foreach f,$(SDC_FILES),-i $(f)) -i flow/tgl/checks.tcl \
	  $(foreach f,$(FLOW_LIB),-i $(f)) $(SETTINGS) -- $(OPENROAD) flow/tgl/checks.tcl
	@grep -E '^(check|CHECK)' $(BUILD)/logs/ci_checks.log

# Checks of every landing: sources and bench beside the flow through placement, then
# the early sign-off and the floorplan check of the placed database
ci:
	$(MAKE) -j2 --output-sync=recurse ci-sources ci-flow
	signoff run signoff/tgl.toml --early $(BUILD)/place.odb
	$(MAKE) check-floorplan check-floorplan-fault power-split-fault

ci-sources:
	signoff run signoff/tgl.toml --only lock,design,bench,mutants,coverage -j 6 --out build/signoff/sources

# Floorplan and scan targets on the placed database
# A failed item passes CI only while signoff/pending lists it with its figure, since work may
# land with a listed miss. The check's own verdict stays in the log.
check-floorplan:
	@scripts/check_floorplan $(BUILD)/place.odb > $(BUILD)/check_floorplan.log 2>&1; \
	  status=$$?; cat $(BUILD)/check_floorplan.log; \
	  if [ $$status -ne 0 ]; then scripts/listed_misses check-floorplan $(BUILD)/check_floorplan.log; fi

# The same check must fail on a rotated macro
check-floorplan-fault:
	FLOORPLAN_IN=$(BUILD)/place.odb FLOORPLAN_OUT=$(BUILD)/floorplan_fault.odb \
	  openroad -no_init -no_splash -exit tests/cases/floorplan_rotated_macro.tcl
	@if scripts/check_floorplan $(BUILD)/floorplan_fault.odb > $(BUILD)/floorplan_fault.log; then \
	  echo "check_floorplan passed a rotated macro"; exit 1; fi
	@grep "^FAIL macro orientation" $(BUILD)/floorplan_fault.log
	@if scripts/listed_misses check-floorplan $(BUILD)/floorplan_fault.log > $(BUILD)/floorplan_fault_listed.log; then \
	  echo "listed_misses passed an unlisted rotated macro"; exit 1; fi
	@grep "^LISTED FAIL check-floorplan: macro orientation" $(BUILD)/floorplan_fault_listed.log

# Cells by unit, from a synthesis that keeps the hierarchy
units:
	@mkdir -p $(BUILD)/units
	yosys -q -l $(BUILD)/units/unit_cells.log -c scripts/unit_cells

# Planted bad bit in each of the 20 macros
bist-sweep:
	scripts/bist_sweep

# Full sign-off from a clean checkout: every stage to the GDS, then the sign-off command in
# every mode at both corners, the hand-off views and the project's own checks of the same
# build side by side, and last the power split of the sign-off run's power check. Every check runs even after a failure, and the target fails if any
# of them failed. Each part's output is kept in build/tgl/logs.
# SIGNOFF_JOBS caps the command's cores, to keep its memory beside another run.
OWN_CHECKS := xcheck scan-shift check-cells check-clock check-chains check-floorplan-final bist-sweep-netlist idle-clocks
SIGNOFF_JOBS ?=
signoff: gds
	@failed=""; \
	signoff run signoff/tgl.toml --record $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) > $(BUILD)/logs/signoff.log 2>&1 & command=$$!; \
	$(MAKE) --no-print-directory views > $(BUILD)/logs/views.log 2>&1 & views=$$!; \
	for check in $(OWN_CHECKS); do \
	  echo "signoff: $$check"; \
	  $(MAKE) --no-print-directory $$check > $(BUILD)/logs/$$check.log 2>&1 || failed="$$failed $$check"; \
	  tail -n 3 $(BUILD)/logs/$$check.log; \
	done; \
	wait $$views || failed="$$failed views"; \
	wait $$command || failed="$$failed sign-off"; \
	cat $(BUILD)/logs/signoff.log; \
	echo "signoff: power-split"; \
	$(MAKE) --no-print-directory power-split > $(BUILD)/logs/power-split.log 2>&1 || failed="$$failed power-split"; \
	cat $(BUILD)/logs/power-split.log; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: the sign-off command, the views and every own check passed"

# Floorplan and scan targets on the final database
check-floorplan-final:
	scripts/check_floorplan $(BUILD)/final.odb

include model/model.mk

# Own checks of the final layout and netlist
include $(wildcard mk/*.mk)

clean:
	rm -rf $(BUILD)

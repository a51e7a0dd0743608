# Physical flow rules

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.SECONDEXPANSION:

NUM_THREADS ?= 4
FLOW_DIR := flow
LIB_DIR := build/lib
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
OPENROAD := openroad -no_init -exit
PYTHON_EXE ?= python3
export TMPDIR := /tmp

# Design inputs
JSON_port_sched ?= designs/port_sched.json
JSON_suwannee_tm ?= designs/suwannee_tm.json
SDC_port_sched ?= flow/sdc/port_sched.sdc
SDC_suwannee_tm ?= flow/sdc/suwannee_tm.sdc
MACROS_port_sched := fakeram_256x64 fakeram7_256x32
MACROS_suwannee_tm := fakeram7_2048x39
BLACKBOXES_suwannee_tm := port_sched
BLOCK_LEFS_suwannee_tm := build/port_sched/port_sched.lef
BLOCK_LIBS_suwannee_tm := build/port_sched/port_sched__CORNER_.lib
BLOCK_TIMING_suwannee_tm := build/port_sched/port_sched_SS.lib build/port_sched/port_sched_FF.lib
CLOCK_PS_port_sched := 1250
CLOCK_PS_suwannee_tm := 1250

# Listed RTL files and the other sources in their folders
design_files = $(wildcard $(addsuffix *.sv,$(sort $(dir $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))))))

flow_env = DESIGN=$(1) BUILD_DIR=build/$(1) FLOW_DIR=$(FLOW_DIR) LIB_DIR=$(LIB_DIR) \
  NUM_THREADS=$(NUM_THREADS) MACROS="$(MACROS_$(1))" SDC_FILE=$(SDC_$(1)) \
  BLOCK_LEFS="$(BLOCK_LEFS_$(1))" BLOCK_LIBS="$(BLOCK_LIBS_$(1))"

# Content stamps: a stage reruns when a file it reads changes in content, not
# when a fresh checkout gives the file a new date
stamp = $(patsubst %,build/stamps/%.sha,$(1))
build/stamps/%.sha: %
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ 2>/dev/null || sha256sum $< > $@

# Run one stage of a design, with its log and run time beside the checkpoint
define run_stage
	@mkdir -p build/$(1)
	@echo "flow: $(1) $(2)"
	@start=$$(date +%s); \
	$(call flow_env,$(1)) $(4) $(OPENROAD) $(FLOW_DIR)/$(3) 2>&1 | tee build/$(1)/$(2).log && \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee build/$(1)/$(2).time
endef

# Uncompressed Liberty, a run-time copy outside the repository
$(LIB_DIR)/.unzipped:
	@mkdir -p $(LIB_DIR)
	@for lib in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_{SS,TT,FF}_nldm_2[12]*.lib*; do \
	  name=$$(basename $$lib .gz); \
	  case $$lib in *.gz) gunzip -c $$lib > $(LIB_DIR)/$$name ;; *) cp $$lib $(LIB_DIR)/$$name ;; esac; \
	done
	@touch $@

# Synthesis
build/%/synth.v: $(call stamp,$(FLOW_DIR)/synth.tcl) $(call stamp,$(FLOW_DIR)/abc_speed.script) $$(call stamp,$$(JSON_$$*)) $$(call stamp,$$(call design_files,$$(JSON_$$*))) $(LIB_DIR)/.unzipped
	@mkdir -p build/$*
	@echo "flow: $* synth"
	@start=$$(date +%s); \
	DESIGN=$* OUT_DIR=build/$* LIB_DIR=$(LIB_DIR) FLOW_DIR=$(FLOW_DIR) DESIGN_JSON=$(JSON_$*) \
	  CLOCK_PERIOD_PS=$(CLOCK_PS_$*) BLACKBOXES="$(BLACKBOXES_$*)" \
	  yosys -q -l build/$*/synth.log -c $(FLOW_DIR)/synth.tcl && \
	echo "synth $$(( $$(date +%s) - start )) s" | tee build/$*/synth.time

# Floorplan with tracks, taps, pins and scan swap
build/%/floorplan.odb: build/%/synth.v $$(call stamp,$(FLOW_DIR)/floorplan_$$*.tcl) $$(call stamp,$(FLOW_DIR)/$$*_settings.tcl) \
    $(call stamp,$(FLOW_DIR)/platform.tcl) $(call stamp,$(FLOW_DIR)/scan_swap.tcl) $$(call stamp,$$(SDC_$$*)) \
    $$(call stamp,$$(BLOCK_LEFS_$$*))
	$(call run_stage,$*,floorplan,floorplan_$*.tcl)

# Power grid
build/%/pdn.odb: build/%/floorplan.odb $$(call stamp,$(FLOW_DIR)/pdn_$$*.tcl) $$(call stamp,$(FLOW_DIR)/$$*_settings.tcl)
	$(call run_stage,$*,pdn,pdn_$*.tcl)

# Global placement and scan stitching
build/%/global_place.odb: build/%/pdn.odb $(call stamp,$(FLOW_DIR)/global_place.tcl) $(call stamp,$(FLOW_DIR)/scan_stitch.tcl) \
    $(call stamp,$(FLOW_DIR)/scan_procs.tcl) \
    $$(call stamp,$(FLOW_DIR)/$$*_settings.tcl) $$(call stamp,$$(SDC_$$*))
	$(call run_stage,$*,global_place,global_place.tcl)

# Repair, detailed placement and timing
build/%/place.odb: build/%/global_place.odb $(call stamp,$(FLOW_DIR)/detail_place.tcl) $$(call stamp,$(FLOW_DIR)/$$*_settings.tcl) $$(call stamp,$$(SDC_$$*))
	$(call run_stage,$*,place,detail_place.tcl)

# Clock trunk and trees, then their balance and setup repair in a session of
# their own, at the slow corner alone so that arrivals are measured at one
# corner
build/%/clock_build.odb: build/%/place.odb $(call stamp,$(FLOW_DIR)/clock_build.tcl) $$(call stamp,$(FLOW_DIR)/$$*_route_settings.tcl) \
    $(call stamp,$(FLOW_DIR)/clock_trunk.tcl) $(call stamp,$(FLOW_DIR)/clock_procs.tcl) $(call stamp,$(FLOW_DIR)/platform.tcl) \
    $$(call stamp,$$(SDC_$$*)) $$(call stamp,$$(BLOCK_TIMING_$$*))
	$(call run_stage,$*,clock_build,clock_build.tcl)
build/%/clock_tree.odb: build/%/clock_build.odb $(call stamp,$(FLOW_DIR)/clock_tree.tcl) $$(call stamp,$(FLOW_DIR)/$$*_route_settings.tcl) \
    $(call stamp,$(FLOW_DIR)/clock_procs.tcl) $(call stamp,$(FLOW_DIR)/platform.tcl) $$(call stamp,$$(SDC_$$*)) \
    $$(call stamp,$$(BLOCK_TIMING_$$*))
	$(call run_stage,$*,clock_tree,clock_tree.tcl)

# Global route and slew repair at the slow corner
build/%/groute.odb: build/%/clock_tree.odb $(call stamp,$(FLOW_DIR)/global_route.tcl) $$(call stamp,$(FLOW_DIR)/$$*_route_settings.tcl) \
    $$(call stamp,$$(SDC_$$*)) $$(call stamp,$$(BLOCK_TIMING_$$*))
	$(call run_stage,$*,groute,global_route.tcl)

# Hold repair at both corners, fill and detailed route
build/%/route.odb: build/%/groute.odb $(call stamp,$(FLOW_DIR)/route.tcl) $$(call stamp,$(FLOW_DIR)/$$*_route_settings.tcl) \
    $(call stamp,$(FLOW_DIR)/scan_reorder.tcl) $(call stamp,$(FLOW_DIR)/scan_procs.tcl) \
    $$(call stamp,$$(SDC_$$*)) $$(call stamp,$$(BLOCK_TIMING_$$*))
	$(call run_stage,$*,route,route.tcl,CORNERS="SS FF")

# Setup repair on the routed database against its extracted parasitics, by
# threshold-voltage swaps that keep the wires
build/%/eco.odb: build/%/route.odb $(call stamp,$(FLOW_DIR)/eco.tcl) $$(call stamp,$(FLOW_DIR)/$$*_route_settings.tcl) \
    $$(call stamp,$$(SDC_$$*)) $$(call stamp,$$(BLOCK_TIMING_$$*))
	$(call run_stage,$*,eco,eco.tcl,CORNERS="SS FF")

# ECO with placement changes against the parasitics of the swapped database,
# extracted in a session of their own, and routing of the changed nets
build/%/eco.spef: build/%/eco.odb $(call stamp,$(FLOW_DIR)/extract.tcl)
	$(call run_stage,$*,extract_eco,extract.tcl,EXTRACT_SOURCE=eco)
build/%/eco_route.odb: build/%/eco.odb build/%/eco.spef $(call stamp,$(FLOW_DIR)/eco_route.tcl) $(call stamp,$(FLOW_DIR)/useful_skew.tcl) \
    $(call stamp,$(FLOW_DIR)/slew_split.tcl) $(call stamp,$(FLOW_DIR)/eco_procs.tcl) \
    $$(call stamp,$(FLOW_DIR)/$$*_route_settings.tcl) $$(call stamp,$$(wildcard $(FLOW_DIR)/$$*_eco_settings.tcl)) \
    $$(call stamp,$$(SDC_$$*)) $$(call stamp,$$(BLOCK_TIMING_$$*))
	$(call run_stage,$*,eco_route,eco_route.tcl,CORNERS="SS FF")

# Last routed ECO, on the routed ECO's database against its extracted wires
# where the design has settings for it
FIX_INPUTS_suwannee_tm := build/suwannee_tm/eco_route.spef
build/%/eco_route.spef: build/%/eco_route.odb $(call stamp,$(FLOW_DIR)/extract.tcl)
	$(call run_stage,$*,extract_eco_route,extract.tcl,EXTRACT_SOURCE=eco_route)
build/%/fix.odb: build/%/eco_route.odb $$(FIX_INPUTS_$$*) $(call stamp,$(FLOW_DIR)/fix.tcl) $(call stamp,$(FLOW_DIR)/eco_procs.tcl) \
    $(call stamp,$(FLOW_DIR)/slew_split.tcl) $(call stamp,$(FLOW_DIR)/clock_procs.tcl) \
    $$(call stamp,$(FLOW_DIR)/$$*_route_settings.tcl) $$(call stamp,$$(wildcard $(FLOW_DIR)/$$*_eco_settings.tcl)) \
    $$(call stamp,$$(SDC_$$*)) $$(call stamp,$$(BLOCK_TIMING_$$*))
	$(call run_stage,$*,fix,fix.tcl,CORNERS="SS FF")

# Final database, netlist and parasitics
build/%/final.odb build/%/final.def build/%/final.v build/%/final.spef &: build/%/fix.odb $(call stamp,$(FLOW_DIR)/final.tcl)
	$(call run_stage,$*,final,final.tcl,CORNERS="SS FF")

# GDS by KLayout from the final DEF and the cells' layouts. The technology file
# is a run-time copy with the LEF paths of this build.
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
BLOCK_GDS_suwannee_tm := build/port_sched/final.gds
build/%/klayout.lyt: $$(BLOCK_LEFS_$$*)
	@mkdir -p build/$*
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) \
	  $(foreach macro,$(MACROS_$*),$(PLATFORM_DIR)/lef/$(macro).lef) $(abspath $(BLOCK_LEFS_$*)) \
	  --reference-dir $(abspath build/$*)
build/%/final.gds: build/%/final.def build/%/klayout.lyt $$(BLOCK_GDS_$$*)
	@echo "flow: $* gds"
	GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$* \
	  -rd in_def=build/$*/final.def -rd in_files="$(CELL_GDS) $(BLOCK_GDS_$*)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=build/$*/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee build/$*/gds.log

# Layout picture; KLayout reads relative LEF paths from the DEF's folder
build/%/place.png: build/%/place.odb $(call stamp,$(FLOW_DIR)/picture.py)
	@echo "flow: $* picture"
	QT_QPA_PLATFORM=offscreen klayout -zz -r $(FLOW_DIR)/picture.py -rd def=build/$*/place.def \
	  -rd lefs="$(foreach lef,asap7_tech_1x_201209 asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a \
	  asap7sc7p5t_28_SL_1x_220121a $(MACROS_$*),$(PLATFORM_DIR)/lef/$(lef).lef) $(abspath $(BLOCK_LEFS_$*))" -rd png=$@

# Static IR estimate of a database (DB=, default the final one), with the
# partitions' and banks' power given in mW and bumps on a 50 um grid; a
# diagnostic of the grid, not sign-off's analysis
IR_BLOCK_POWER_MW ?= port_sched 35.7 fakeram7_2048x39 3.0
ir-estimate-%: $(LIB_DIR)/.unzipped
	@mkdir -p build/$*/ir_estimate
	$(call flow_env,$*) DB=$(or $(DB),build/$*/final.odb) OUT_DIR=build/$*/ir_estimate \
	  BLOCK_POWER_MW="$(IR_BLOCK_POWER_MW)" BUMP_PITCH=50 BUMP_SIZE=2 \
	  $(OPENROAD) $(FLOW_DIR)/ir_estimate.tcl 2>&1 | tee build/$*/ir_estimate/ir.log

# Partition views for the top, one corner per session, from the routed
# database with its parasitics. ABSTRACT_SOURCE=clock_tree gives early views
# for a trial of the top before the partition is routed.
ABSTRACT_SOURCE ?= final
ABSTRACT_DB := build/port_sched/$(ABSTRACT_SOURCE).odb
build/port_sched/port_sched.lef build/port_sched/port_sched_SS.lib &: $(ABSTRACT_DB) \
    $(call stamp,$(FLOW_DIR)/abstract.tcl) $(call stamp,$(SDC_port_sched)) | $(LIB_DIR)/.unzipped
	$(call run_stage,port_sched,abstract_SS,abstract.tcl,CORNER=SS ABSTRACT_SOURCE=$(ABSTRACT_SOURCE))
build/port_sched/port_sched_FF.lib: $(ABSTRACT_DB) $(call stamp,$(FLOW_DIR)/abstract.tcl) $(call stamp,$(SDC_port_sched)) | $(LIB_DIR)/.unzipped
	$(call run_stage,port_sched,abstract_FF,abstract.tcl,CORNER=FF ABSTRACT_SOURCE=$(ABSTRACT_SOURCE))
build/port_sched/port_sched_TT.lib: $(ABSTRACT_DB) $(call stamp,$(FLOW_DIR)/abstract.tcl) $(call stamp,$(SDC_port_sched)) | $(LIB_DIR)/.unzipped
	$(call run_stage,port_sched,abstract_TT,abstract.tcl,CORNER=TT ABSTRACT_SOURCE=$(ABSTRACT_SOURCE))

# Floorplan and scan check on the placed design (global placement onwards)
check-floorplan-%: build/%/global_place.odb $(call stamp,$(FLOW_DIR)/check_floorplan.tcl) $(call stamp,scripts/checks/common.tcl)
	$(call flow_env,$*) PLACED_DB=$(or $(PLACED_DB),build/$*/global_place.odb) CHECK_FAULT=$(CHECK_FAULT) \
	  $(OPENROAD) $(FLOW_DIR)/check_floorplan.tcl

# The check must fail on a deliberately broken placement
check-floorplan-fault-port_sched: build/port_sched/global_place.odb $(call stamp,$(FLOW_DIR)/check_floorplan.tcl) $(call stamp,scripts/checks/common.tcl)
	@if $(MAKE) --no-print-directory check-floorplan-port_sched CHECK_FAULT=tests/cases/floorplan_fault.tcl; then \
	  echo "check: the fault case passed, so the check is broken"; exit 1; \
	else \
	  echo "check: the fault case failed as it must"; \
	fi

# Keep every checkpoint and view, since make would delete them as intermediates
.SECONDARY:
.PRECIOUS: build/%/synth.v build/%/floorplan.odb build/%/pdn.odb build/%/global_place.odb build/%/place.odb build/%/place.png \
  build/%/clock_build.odb build/%/clock_tree.odb build/%/groute.odb build/%/route.odb build/%/eco.odb build/%/eco.spef build/%/eco_route.odb build/%/final.odb build/%/final.gds

# Stage targets
.PHONY: ir-estimate-% check-floorplan-% check-floorplan-fault-port_sched abstract-port_sched
synth-%: build/%/synth.v ;
floorplan-%: build/%/floorplan.odb ;
pdn-%: build/%/pdn.odb ;
gpl-%: build/%/global_place.odb ;
place-%: build/%/place.odb build/%/place.png ;
cts-%: build/%/clock_tree.odb ;
groute-%: build/%/groute.odb ;
route-%: build/%/route.odb ;
eco-%: build/%/eco.odb ;
eco-route-%: build/%/eco_route.odb ;
final-%: build/%/final.odb ;
gds-%: build/%/final.gds ;
abstract-port_sched: build/port_sched/port_sched.lef build/port_sched/port_sched_SS.lib \
  build/port_sched/port_sched_FF.lib build/port_sched/port_sched_TT.lib ;

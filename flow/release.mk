# Hand-off views and the full sign-off sequence

# The top's own views, one corner per session, from its routed database
build/suwannee_tm/suwannee_tm.lef build/suwannee_tm/suwannee_tm_SS.lib &: build/suwannee_tm/final.odb \
    $(call stamp,$(FLOW_DIR)/abstract.tcl) $(call stamp,$(SDC_suwannee_tm))
	$(call run_stage,suwannee_tm,abstract_SS,abstract.tcl,CORNER=SS)
build/suwannee_tm/suwannee_tm_FF.lib: build/suwannee_tm/final.odb $(call stamp,$(FLOW_DIR)/abstract.tcl) $(call stamp,$(SDC_suwannee_tm))
	$(call run_stage,suwannee_tm,abstract_FF,abstract.tcl,CORNER=FF)
build/suwannee_tm/suwannee_tm_TT.lib: build/suwannee_tm/final.odb $(call stamp,$(FLOW_DIR)/abstract.tcl) $(call stamp,$(SDC_suwannee_tm))
	$(call run_stage,suwannee_tm,abstract_TT,abstract.tcl,CORNER=TT)

# Flat constraints of each mode, one session a mode
define sdc_rule
build/$(1)/$(1)_$(2).sdc: build/$(1)/final.odb build/$(1)/final.spef $(call stamp,$(FLOW_DIR)/write_sdc.tcl) $(call stamp,$(SDC_$(1)))
	$$(call run_stage,$(1),write_sdc_$(2),write_sdc.tcl,SIGNOFF_MODE=$(2))
endef
$(foreach level,port_sched suwannee_tm,$(foreach mode,func shift,$(eval $(call sdc_rule,$(level),$(mode)))))

# Hand-off set of a level: GDS, abstract LEF, Liberty at each corner, routed
# netlist, SPEF and the constraints, gathered under build/handoff/LEVEL
HANDOFF_DIR ?= build/handoff
handoff_files = build/$(1)/final.gds build/$(1)/$(1).lef build/$(1)/$(1)_SS.lib build/$(1)/$(1)_TT.lib \
  build/$(1)/$(1)_FF.lib build/$(1)/final.v build/$(1)/final.spef build/$(1)/$(1)_func.sdc build/$(1)/$(1)_shift.sdc
handoff-port_sched handoff-suwannee_tm: handoff-%: $$(call handoff_files,$$*)
	@mkdir -p $(HANDOFF_DIR)/$*
	cp $^ $(HANDOFF_DIR)/$*/
	@cd $(HANDOFF_DIR)/$* && sha256sum $(notdir $^) > SHA256SUMS && echo "handoff: $* in $(HANDOFF_DIR)/$*"
handoff: handoff-port_sched handoff-suwannee_tm

# Every level from a clean checkout to GDS, signoff run on each, and the
# project's own checks. Runs outside CI.
signoff:
	NUM_THREADS=$(NUM_THREADS) bash scripts/signoff.sh

.PHONY: handoff handoff-port_sched handoff-suwannee_tm signoff

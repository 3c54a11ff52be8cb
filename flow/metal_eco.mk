# ----------------------------------------------------------------------------
# metal_eco.mk : metal-only change on a routed block
# ----------------------------------------------------------------------------

METAL_BASE           ?= build/flow
METAL_CHANGE         ?= flow/metal_eco/trial_g30.txt
METAL_OUT            ?= build/metal_trial
METAL_SIGNOFF        ?= build/metal_trial_signoff
METAL_SIGNOFF_CHECKS ?= structure,equiv,frozen,routing,drc
# Detailed routing at another thread count gives another layout
METAL_CORES          ?= 4

METAL_START     = $(abspath $(METAL_BASE))
METAL_START_DEF = $(METAL_START)/orfs/results/ihp-sg13g2/festoon_rse/base/6_final.def
METAL_DIR       = $(abspath $(METAL_OUT))
METAL_RESULTS   = $(METAL_DIR)/orfs/results/ihp-sg13g2/festoon_rse/base
METAL_SCRIPTS   = $(abspath flow/metal_eco)
METAL_ORFS      = METAL_WORK=$(METAL_DIR) nice $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(METAL_DIR)/orfs \
                  RTL_DIR=$(abspath $(FLOW_RTL_DIR)) FLOW_OUT=$(METAL_DIR) \
                  NUM_CORES=$(METAL_CORES) SKIP_REPORT_METRICS=1
METAL_SESSION   = $(METAL_ORFS) run RUN_SCRIPT=$(METAL_SCRIPTS)/$(1).tcl RUN_LOG_NAME_STEM=$(2)
METAL_ODB       = nice openroad -no_splash -no_init -threads $(METAL_CORES) -exit -python
METAL_STEP      = start=$$(date +%s); \
                  { $(2); } > $(METAL_DIR)/reports/$(1).log 2>&1 || \
                  { tail -15 $(METAL_DIR)/reports/$(1).log; \
                    echo "METAL TRIAL FAIL: $(1) (see $(METAL_DIR)/reports/$(1).log)"; exit 1; }; \
                  echo "$(1) $$(($$(date +%s) - start)) s" | tee -a $(METAL_DIR)/reports/runtimes.txt
METAL_INPUTS    = $(METAL_START)/final.odb $(METAL_START)/final.gds $(METAL_START_DEF) \
                  $(METAL_START)/reports/antennas_final.txt $(METAL_CHANGE)

.PHONY: metal-trial metal-trial-signoff metal-trial-bad

# ============================================================================
# Change, route and outputs
# ============================================================================

# The start's own rule check is kept between runs on the same start
metal-trial:
	$(if $(strip $(METAL_OUT)),,$(error METAL_OUT is empty))
	@for file in $(METAL_INPUTS); do \
	  test -f $$file || { echo "METAL TRIAL FAIL: $$file is missing"; exit 1; }; \
	done
	rm -rf $(METAL_DIR)/def $(METAL_DIR)/route $(METAL_DIR)/reports $(METAL_RESULTS)
	rm -f $(addprefix $(METAL_DIR)/,final.odb final.gds final.v final_pg.v)
	mkdir -p $(METAL_DIR)/def $(METAL_DIR)/route $(METAL_DIR)/reports $(METAL_DIR)/start
	@$(call METAL_STEP,lefs,$(METAL_ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS)
	@grep -q '^TECH_LEF: /' $(METAL_DIR)/reports/lefs.log || { echo "METAL TRIAL FAIL: no technology LEF"; exit 1; }
	{ sed -n 's/^TECH_LEF: //p' $(METAL_DIR)/reports/lefs.log; \
	  sed -n 's/^\(SC_LEF\|ADDITIONAL_LEFS\): //p' $(METAL_DIR)/reports/lefs.log; } | \
	  tr -s ' ' '\n' | grep . > $(METAL_DIR)/def/lefs.txt

	@$(call METAL_STEP,patch_def,$(PYTHON) $(METAL_SCRIPTS)/patch_def.py $(METAL_START_DEF) \
	  $(abspath $(METAL_CHANGE)) $(METAL_DIR)/def/lefs.txt $(METAL_DIR)/def/patched.def \
	  $(METAL_DIR)/def/changed_nets.txt)
	@$(call METAL_STEP,hold_nets,$(PYTHON) $(METAL_SCRIPTS)/hold_nets.py $(METAL_DIR)/def/patched.def \
	  $(METAL_DIR)/def/scratch.def $(METAL_DIR)/def/lefs.txt $(METAL_DIR)/def/changed_nets.txt)
	@$(call METAL_STEP,check_held,$(METAL_ODB) $(METAL_SCRIPTS)/check_held.py $(METAL_START)/final.odb \
	  $(METAL_START_DEF) $(METAL_DIR)/def/scratch.def $(METAL_DIR)/def/lefs.txt $(METAL_DIR)/def/changed_nets.txt)

	@$(call METAL_STEP,route_changed,$(call METAL_SESSION,route_changed,route_changed))
	@$(call METAL_STEP,splice_def,$(PYTHON) $(METAL_SCRIPTS)/splice_def.py $(METAL_DIR)/def/patched.def \
	  $(METAL_DIR)/route/scratch_routed.def $(METAL_DIR)/def/spliced.def $(METAL_DIR)/def/lefs.txt \
	  $(METAL_DIR)/def/changed_nets.txt)

	@$(call METAL_STEP,dump_holds,$(METAL_ODB) $(METAL_SCRIPTS)/dump_holds.py $(METAL_START)/final.odb \
	  $(METAL_DIR)/def/start_holds.txt)
	@$(call METAL_STEP,final_outputs,$(call METAL_SESSION,final_outputs,final_outputs))
	@$(call METAL_STEP,gds,$(METAL_ORFS) do-gds && cp $(METAL_RESULTS)/6_final.gds $(METAL_DIR)/final.gds)

	@$(call METAL_STEP,compare_antennas,test -f $(METAL_DIR)/reports/antennas_final.txt && \
	  ! comm -23 <(grep '^Net:' $(METAL_DIR)/reports/antennas_final.txt | sort -u) \
	    <(grep '^Net:' $(METAL_START)/reports/antennas_final.txt | sort -u) | grep .)
	@$(call METAL_STEP,compare_start,$(METAL_ODB) $(METAL_SCRIPTS)/compare_start.py $(METAL_START)/final.odb \
	  $(METAL_DIR)/final.odb $(METAL_DIR)/def/changed_nets.txt $(METAL_DIR)/reports/changed_box.txt)
	@$(call METAL_STEP,compare_def,$(PYTHON) $(METAL_SCRIPTS)/def_routes.py $(METAL_START_DEF) \
	  $(METAL_RESULTS)/6_final.def $(METAL_DIR)/def/changed_nets.txt)
	@$(call METAL_STEP,compare_gds,$(PYTHON) $(METAL_SCRIPTS)/gds_xor.py $(METAL_START)/final.gds \
	  $(METAL_DIR)/final.gds $(METAL_DIR)/reports/changed_box.txt)

	@if [ "$$(cat $(METAL_DIR)/start/base.txt 2>/dev/null)" = "$(METAL_START)" ] && \
	    [ -f $(METAL_DIR)/start/check_drc.rpt ]; then \
	  echo "check_drc_start: kept from an earlier run"; \
	else \
	  rm -f $(METAL_DIR)/start/base.txt; \
	  $(call METAL_STEP,check_drc_start,METAL_DRC_ODB=$(METAL_START)/final.odb \
	    METAL_DRC_REPORT=$(METAL_DIR)/start/check_drc.rpt $(call METAL_SESSION,check_drc,check_drc_start)); \
	  echo $(METAL_START) > $(METAL_DIR)/start/base.txt; \
	fi
	@$(call METAL_STEP,check_drc,METAL_DRC_ODB=$(METAL_DIR)/final.odb \
	  METAL_DRC_REPORT=$(METAL_DIR)/reports/check_drc.rpt $(call METAL_SESSION,check_drc,check_drc))
	@$(call METAL_STEP,compare_markers,$(PYTHON) $(METAL_SCRIPTS)/compare_markers.py \
	  $(METAL_DIR)/start/check_drc.rpt $(METAL_DIR)/reports/check_drc.rpt)
	@echo "METAL TRIAL PASS: $(METAL_DIR)/final.odb"

# ============================================================================
# Sign-off and bad input
# ============================================================================

metal-trial-signoff:
	@for file in $(METAL_OUT)/final.odb $(METAL_OUT)/final.gds; do \
	  test -f $$file || { echo "METAL SIGNOFF FAIL: $$file is missing"; exit 1; }; \
	done
	signoff run signoff/festoon_rse_trial.toml -j $(METAL_CORES) -D layout=$(METAL_OUT) -D base=$(METAL_BASE) \
	  --only $(METAL_SIGNOFF_CHECKS) --out $(METAL_SIGNOFF)

# A scratch DEF with one held segment narrowed and one patch removed must
# fail the held-net check on both nets
metal-trial-bad:
	@test -f $(METAL_DIR)/def/scratch.def || \
	  { echo "$(METAL_DIR)/def/scratch.def is missing (run metal-trial first)"; exit 1; }
	@mkdir -p $(METAL_DIR)/bad
	$(PYTHON) $(METAL_SCRIPTS)/break_scratch.py $(METAL_DIR)/def/scratch.def $(METAL_DIR)/bad/scratch.def \
	  > $(METAL_DIR)/bad/break.log
	@if $(METAL_ODB) $(METAL_SCRIPTS)/check_held.py $(METAL_START)/final.odb $(METAL_START_DEF) \
	    $(METAL_DIR)/bad/scratch.def $(METAL_DIR)/def/lefs.txt $(METAL_DIR)/def/changed_nets.txt \
	    > $(METAL_DIR)/bad/check_held.log 2>&1; then \
	  echo "check_held passed a broken scratch DEF"; exit 1; \
	fi
	@grep -q "^HELD NETS FAIL" $(METAL_DIR)/bad/check_held.log || \
	  { tail -5 $(METAL_DIR)/bad/check_held.log; echo "check_held stopped before its verdict"; exit 1; }
	@while read -r fault net; do \
	  grep -F "  $$net: " $(METAL_DIR)/bad/check_held.log || { echo "no problem reported on $$net"; exit 1; }; \
	done < $(METAL_DIR)/bad/break.log
	@echo "check_held failed on the broken scratch DEF, as it must"

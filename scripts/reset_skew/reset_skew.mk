# ----------------------------------------------------------------------------
# reset_skew.mk : bridge simulation with skewed reset targets
# ----------------------------------------------------------------------------

RESET_SKEW_DIR   ?= build/reset_skew
RESET_SKEW_SEEDS ?= 1 2 3 4

.PHONY: reset-skew reset-skew-bad

reset-skew:
	scripts/reset_skew/run_reset_skew.sh $(RESET_SKEW_DIR)/current $(RESET_SKEW_SEEDS)

# Passes only when the bridge before the mend runs and is reported with a
# violation in each scenario. Status 2 from the run script means that the
# simulation could not run, which fails this target as well.
reset-skew-bad:
	rm -rf $(RESET_SKEW_DIR)/pre_mend
	mkdir -p $(RESET_SKEW_DIR)/pre_mend
	cp -r rtl $(RESET_SKEW_DIR)/pre_mend/rtl
	patch -s -N -p1 --no-backup-if-mismatch -d $(RESET_SKEW_DIR)/pre_mend < tb/reset_skew/pre_mend.patch
	scripts/reset_skew/run_reset_skew.sh --rtl $(RESET_SKEW_DIR)/pre_mend/rtl $(RESET_SKEW_DIR)/pre_mend/sim \
	  $(RESET_SKEW_SEEDS); status=$$?; \
	  test $$status -eq 1 || { echo "reset-skew-bad: run script returned $$status, expected 1"; exit 1; }
	@for number in 1 2 3; do \
	  grep -q "^scenario $$number: [0-9]* trials, [1-9][0-9]* failed$$" $(RESET_SKEW_DIR)/pre_mend/sim/summary.txt || \
	    { echo "reset-skew-bad: scenario $$number saw no violation"; exit 1; }; \
	done
	@echo "reset-skew-bad: every scenario failed on the bridge before the mend, as it must"

# The low-power implementation's own targets, from the power check and the
# clock reports, which must have run on the same layout.
#
#   make IMPL=lp check-lp-targets check-lp-targets-fails

.PHONY: check-lp-targets check-lp-targets-fails
LP_TARGETS_FAULTS = $(CHECKS_DIR)/lp_targets_fault

check-lp-targets:
	python3 scripts/lp_targets.py $(CHECKS_DIR)/power.txt $(TIMING_DIR)/clocks.txt $(TIMING_DIR)/clock_network.txt \
	  signoff/pending | tee $(CHECKS_DIR)/lp_targets.txt

# the clock report with the slow corner's flip-flop skew at 0.9 ns, which no
# pending row covers
check-lp-targets-fails:
	@mkdir -p $(LP_TARGETS_FAULTS)
	sed -E 's/^(clk +slow +flops +[0-9]+ +[0-9.]+ +[0-9.]+ +[0-9.]+ +)[0-9.]+$$/\10.900/' $(TIMING_DIR)/clocks.txt \
	  > $(LP_TARGETS_FAULTS)/clocks.txt
	! python3 scripts/lp_targets.py $(CHECKS_DIR)/power.txt $(LP_TARGETS_FAULTS)/clocks.txt \
	  $(TIMING_DIR)/clock_network.txt signoff/pending > $(LP_TARGETS_FAULTS)/lp_targets.txt 2>&1
	grep '^FAIL skew_slow: flip-flop skew of clk 0.900 ns' $(LP_TARGETS_FAULTS)/lp_targets.txt

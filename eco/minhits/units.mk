# The unit benches of the register file and the egress, patched for the
# minimum frame size, on the patched RTL. The benches are patched in a folder
# of their own, so the copy in $(MINHITS_SOURCE) is the same with or without
# units.patch among its patches.
MINHITS_UNITS = $(BUILD)/units
MINHITS_UNIT_BENCHES = $(MINHITS_UNITS)/src/applied
MINHITS_REG_BENCH = $(MINHITS_UNITS)/src/tests/unit/apb_reg_file_tb.sv
MINHITS_EGRESS_BENCH = $(MINHITS_UNITS)/src/tests/unit/egress_tb.sv
MINHITS_REG_RTL = sync_cell.sv reset_sync.sv clock_gate.sv apb_bridge.sv reg_file.sv
MINHITS_EGRESS_RTL = reset_sync.sv clock_gate.sv track_egress.sv
MINHITS_UNIT_SEEDS = 1 2 3

$(MINHITS_UNIT_BENCHES): eco/minhits/units.patch tests/unit/apb_reg_file_tb.sv tests/unit/egress_tb.sv
	rm -rf $(MINHITS_UNITS)/src && mkdir -p $(MINHITS_UNITS)/src/tests
	cp -r tests/unit $(MINHITS_UNITS)/src/tests/
	patch -s -p1 -d $(MINHITS_UNITS)/src < eco/minhits/units.patch
	touch $@

# two-state builds with unit_build of tests/unit/unit.mk
$(MINHITS_UNITS)/apb_reg_file/obj/bench: $(MINHITS_UNIT_BENCHES) $(MINHITS_APPLIED)
	$(call unit_build,apb_reg_file_tb,$(MINHITS_UNITS)/apb_reg_file,$(addprefix $(MINHITS_SOURCE)/rtl/,$(MINHITS_REG_RTL)) $(MINHITS_REG_BENCH))

$(MINHITS_UNITS)/egress/obj/bench: $(MINHITS_UNIT_BENCHES) $(MINHITS_APPLIED)
	$(call unit_build,egress_tb,$(MINHITS_UNITS)/egress,$(addprefix $(MINHITS_SOURCE)/rtl/,$(MINHITS_EGRESS_RTL)) $(MINHITS_EGRESS_BENCH))

# $(1) command with SEED for the seed, $(2) log prefix, $(3) the bench's pass
# line, which must be its last, $(4) its count line. The two-state build's
# closing lines start with '- ' and are skipped.
define minhits_unit_runs
	@for seed in $(MINHITS_UNIT_SEEDS); do \
	  log=$(2)_seed$$seed.log; \
	  $(subst SEED,$$seed,$(1)) > $$log 2>&1 || true; \
	  if [[ "$$(grep -v '^- ' $$log | tail -1)" == "$(3)" ]] && ! grep -q "%Error" $$log; then \
	    echo "pass  $$log  $$(grep -m 1 -E '$(4)' $$log)"; \
	  else \
	    echo "FAIL  $$log"; grep -v '^- ' $$log | tail -5; exit 1; \
	  fi; \
	done
endef

# each bench in the four-state simulator and in a two-state build
MINHITS_REG_SIM = tools/simulate.sh --seed SEED --top apb_reg_file_tb $(addprefix $(MINHITS_SOURCE)/rtl/,$(MINHITS_REG_RTL)) \
  $(MINHITS_REG_BENCH)
MINHITS_EGRESS_SIM = tools/simulate.sh --seed SEED --top egress_tb $(addprefix $(MINHITS_SOURCE)/rtl/,$(MINHITS_EGRESS_RTL)) \
  $(MINHITS_EGRESS_BENCH)
MINHITS_REG_PASS = PASS apb_reg_file_tb
MINHITS_EGRESS_PASS = 1 passed, 0 failed

.PHONY: check-minhits-units check-minhits-units-fails
check-minhits-units: $(MINHITS_UNITS)/apb_reg_file/obj/bench $(MINHITS_UNITS)/egress/obj/bench
	$(call minhits_unit_runs,$(MINHITS_REG_SIM),$(MINHITS_UNITS)/apb_reg_file/sim,$(MINHITS_REG_PASS),accesses checked)
	$(call minhits_unit_runs,$(MINHITS_UNITS)/apb_reg_file/obj/bench +verilator+seed+SEED,$(MINHITS_UNITS)/apb_reg_file/run,$(MINHITS_REG_PASS),accesses checked)
	$(call minhits_unit_runs,$(MINHITS_EGRESS_SIM),$(MINHITS_UNITS)/egress/sim,$(MINHITS_EGRESS_PASS),words sent)
	$(call minhits_unit_runs,$(MINHITS_UNITS)/egress/obj/bench +verilator+seed+SEED,$(MINHITS_UNITS)/egress/run,$(MINHITS_EGRESS_PASS),words sent)

# The patched benches do not elaborate against the released units, which lack
# the new ports, so they run on copies of the patched units with one fault
# each: the egress with its comparison removed and with it off by one, and
# the register file with MINHITS left out of the guarded writes.
MINHITS_UNIT_FAULTS = $(MINHITS_UNITS)/faults

check-minhits-units-fails: $(MINHITS_UNIT_BENCHES) $(MINHITS_APPLIED)
	rm -rf $(MINHITS_UNIT_FAULTS) && mkdir -p $(MINHITS_UNIT_FAULTS)/removed $(MINHITS_UNIT_FAULTS)/off_by_one $(MINHITS_UNIT_FAULTS)/unguarded
	sed 's/assign kept = eg_valid & (eg_hits >= min_hits);/assign kept = eg_valid;/' $(MINHITS_SOURCE)/rtl/track_egress.sv \
	  > $(MINHITS_UNIT_FAULTS)/removed/track_egress.sv
	sed 's/(eg_hits >= min_hits)/(eg_hits > min_hits)/' $(MINHITS_SOURCE)/rtl/track_egress.sv \
	  > $(MINHITS_UNIT_FAULTS)/off_by_one/track_egress.sv
	sed 's/(is_drift | is_origin | is_orient | is_min_hits) & req_write/(is_drift | is_origin | is_orient) \& req_write/' \
	  $(MINHITS_SOURCE)/rtl/reg_file.sv > $(MINHITS_UNIT_FAULTS)/unguarded/reg_file.sv
	! cmp -s $(MINHITS_SOURCE)/rtl/track_egress.sv $(MINHITS_UNIT_FAULTS)/removed/track_egress.sv
	! cmp -s $(MINHITS_SOURCE)/rtl/track_egress.sv $(MINHITS_UNIT_FAULTS)/off_by_one/track_egress.sv
	! cmp -s $(MINHITS_SOURCE)/rtl/reg_file.sv $(MINHITS_UNIT_FAULTS)/unguarded/reg_file.sv
	for fault in removed off_by_one; do \
	  tools/simulate.sh --top egress_tb $(addprefix $(MINHITS_SOURCE)/rtl/,reset_sync.sv clock_gate.sv) \
	    $(MINHITS_UNIT_FAULTS)/$$fault/track_egress.sv $(MINHITS_EGRESS_BENCH) > $(MINHITS_UNIT_FAULTS)/$$fault/egress.log 2>&1 || true; \
	done
	grep -m 1 -E "a suppressed frame of [0-9]+ hits left as a track, min_hits [0-9]+" $(MINHITS_UNIT_FAULTS)/removed/egress.log
	grep -q "^0 passed, 1 failed" $(MINHITS_UNIT_FAULTS)/removed/egress.log
	grep -m 1 -E "a frame of [0-9]+ hits left no track, min_hits [0-9]+" $(MINHITS_UNIT_FAULTS)/off_by_one/egress.log
	grep -q "^0 passed, 1 failed" $(MINHITS_UNIT_FAULTS)/off_by_one/egress.log
	tools/simulate.sh --top apb_reg_file_tb $(addprefix $(MINHITS_SOURCE)/rtl/,sync_cell.sv reset_sync.sv clock_gate.sv apb_bridge.sv) \
	  $(MINHITS_UNIT_FAULTS)/unguarded/reg_file.sv $(MINHITS_REG_BENCH) > $(MINHITS_UNIT_FAULTS)/unguarded/apb_reg_file.log 2>&1 || true
	grep -m 1 "write 024 = 00000002: slverr 0 rdata 00000000, expected slverr 1" $(MINHITS_UNIT_FAULTS)/unguarded/apb_reg_file.log
	grep -q -E "FAIL apb_reg_file_tb: [0-9]+ errors" $(MINHITS_UNIT_FAULTS)/unguarded/apb_reg_file.log

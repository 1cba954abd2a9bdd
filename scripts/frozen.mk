# What the power ECO must leave as it was in release 1.1: the scan chains,
# the scan-enable and reset trees, the ties, the clock network cells, the
# registers and the port cells. Like the other checks, these read the layouts
# as they stand and never remake them.
#
#   make check-frozen
#   make check-frozen-fails

CHECKS_DIR ?= build/checks
FROZEN_START ?= $(FINAL)/final.def
FROZEN_ECO ?= $(RELEASE_FINAL)/final.def
FROZEN_FAULTS = $(CHECKS_DIR)/faults

.PHONY: check-frozen check-frozen-fails

check-frozen: $(if $(IMPL),standard-grade-only)
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_frozen.py $(FROZEN_START) $(FROZEN_ECO) | tee $(CHECKS_DIR)/frozen.txt

# The faults are made from the ECO layout and judged against it, so that the
# expected lines hold whatever the ECO changed.

# the scan-data inputs of the first two flops on nets driven by a Q, swapped
$(FROZEN_FAULTS)/frozen_chain_swap.def: FORCE
	@mkdir -p $(@D)
	awk 'function swap(text, from, to) { at = index(text, from); return substr(text, 1, at - 1) to substr(text, at + length(from)) } \
	  FNR == 1 { pass++ } \
	  pass == 2 && FNR == 1 && found < 2 { print "no two scan-data inputs found" > "/dev/stderr"; exit 1 } \
	  /^NETS / { nets = 1 } \
	  /^END NETS/ { nets = 0 } \
	  pass == 1 { if (nets && found < 2 && /^ +- / && / Q \)/ && match($$0, /\( [^ ]+ SCD \)/)) { pin[++found] = substr($$0, RSTART, RLENGTH); line[found] = FNR }; next } \
	  FNR == line[1] { $$0 = swap($$0, pin[1], pin[2]); print "swapped " pin[1] " and " pin[2] > "/dev/stderr" } \
	  FNR == line[2] { $$0 = swap($$0, pin[2], pin[1]) } \
	  { print }' $(FROZEN_ECO) $(FROZEN_ECO) > $@

# the first cell of the rst_n tree one site to the right
$(FROZEN_FAULTS)/frozen_tree_moved.def: FORCE
	@mkdir -p $(@D)
	awk '/^COMPONENTS / { cells = 1 } \
	  /^END COMPONENTS/ { cells = 0 } \
	  cells && moved == "" && $$2 ~ /^tree_rst_n_[0-9]+$$/ { for (field = 1; field < NF; field++) if ($$field == "PLACED") { $$(field + 2) += 480; moved = $$2 } } \
	  { print } \
	  END { if (moved == "") { print "no rst_n tree cell found" > "/dev/stderr"; exit 1 } print "moved " moved > "/dev/stderr" }' \
	  $(FROZEN_ECO) > $@

check-frozen-fails: $(if $(IMPL),standard-grade-only) $(FROZEN_FAULTS)/frozen_chain_swap.def $(FROZEN_FAULTS)/frozen_tree_moved.def
	status=0; python3 scripts/check_frozen.py $(FROZEN_ECO) $< \
	  > $(CHECKS_DIR)/frozen_chain_fault.txt || status=$$?; test $$status -eq 1
	grep '^FAIL frozen: scan chains 2$$' $(CHECKS_DIR)/frozen_chain_fault.txt
	status=0; python3 scripts/check_frozen.py $(FROZEN_ECO) $(lastword $^) \
	  > $(CHECKS_DIR)/frozen_tree_fault.txt || status=$$?; test $$status -eq 1
	grep '^FAIL frozen: tree cells 1$$' $(CHECKS_DIR)/frozen_tree_fault.txt

# Standard-cell power of the layout by class of cell, at the three corners,
# from the products of the power check in $(CHECKS_DIR). The check is never
# run again here, so the layout, parasitics and activity are those it judged.
#
#   make report-power-classes report-power-classes-fails

CHECKS_DIR ?= build/checks
POWER_CLASSES_FAULT = $(CHECKS_DIR)/power_classes_fault

.PHONY: report-power-classes report-power-classes-fails

report-power-classes: $(MEMORY_LIBS)
	scripts/power_classes.sh

# The check's folder with every clock buffer of size 2 taken to size 8 in the
# layout, so that the classes no longer add up to the figures of the power
# check. Only the slow corner is run.
$(POWER_CLASSES_FAULT)/layout.def: FORCE
	rm -rf $(@D)
	mkdir -p $(@D)/power
	sed -E '/^ *- clkbuf_[^ ]+ sg13g2_buf_2 /s/ sg13g2_buf_2 / sg13g2_buf_8 /' $(CHECKS_DIR)/layout.def > $@
	ln -s $(abspath $(CHECKS_DIR))/layout.v $(abspath $(CHECKS_DIR))/layout_slow.spef $(@D)/
	ln -s $(foreach f,full.vcd quarter.vcd idle.vcd power_slow.log,$(abspath $(CHECKS_DIR))/power/$(f)) $(@D)/power/

report-power-classes-fails: $(POWER_CLASSES_FAULT)/layout.def $(MEMORY_LIBS)
	! CHECKS_DIR=$(POWER_CLASSES_FAULT) POWER_CLASSES_CORNERS=slow scripts/power_classes.sh \
	  > $(CHECKS_DIR)/power_classes_fault.txt 2>&1
	grep '^slow: ERROR the classes of the full run add up to [0-9.]* mW, not the power check' \
	  $(CHECKS_DIR)/power_classes_fault.txt

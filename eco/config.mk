# power and area recovery on the routed release-1.1 layout
export RECOVERY_DIR = $(BUILD)/power_eco
export RECOVERY_START = $(FINAL)
export RECOVERY_SPEF_DIR = $(RECOVERY_DIR)/extraction

# what the recovery never changes: the clock network, the trees, the ties,
# the registers, the scan-out gates and the port buffers
export RECOVERY_FROZEN_NAMES = ^(clkbuf_|tree_|scan_out_gate_|input[0-9]+$$|output[0-9]+$$)|clockgate\$$
export RECOVERY_FROZEN_CELLS = ^sg13g2_(sdfrbp|dfrbp|slgcp|tiehi|tielo)

# the setup slack that every change keeps at the slow corner, in ns
export RECOVERY_SETUP_GUARD = 0.12
export RECOVERY_REMOVE_SLACK = 0.3
export RECOVERY_MAX_FANOUT = 8
export RECOVERY_HOLD_SPARE = 0.02
export RECOVERY_MARGIN_STEP = 0.01
export RECOVERY_REPAIR_NAMES = ^(rebuffer|fanout|load_slew|max_cap|max_length|split|wire)[0-9]+$$
export RECOVERY_HOLD_FLOOR = 0.05

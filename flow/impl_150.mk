# The 150 MHz grade: the RTL, outline, pins, memories and settings of the
# standard grade, with clk at 6.667 ns in the functional mode. It builds into
# a folder of its own and has no power recovery, so that its released layout
# is the flow's last stage.
IMPL_NAME = redondela_tv_150
BUILD = build/$(IMPL_NAME)
export CORE_PERIOD_NS = 6.667
export DESIGN_JSON = design_150.json
SIGNOFF_CONFIG = signoff/$(IMPL_NAME).toml
RELEASE_FINAL = $(FINAL)

# Each memory is clocked with its capture registers, since the read path
# keeps the least slack at this period (flow/capture_clocks.tcl). The new
# wire from a tree net to the memory's clock pin is allowed 30 ps.
export ECO_BALANCE_MEMORY_CLOCKS = 1
export MEMORY_CLOCK_WIRE_ALLOWANCE = 0.03

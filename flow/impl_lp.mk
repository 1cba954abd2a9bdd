# The low-power implementation of the standard grade: the RTL, period,
# outline, pins, memories and settings of the standard grade, with the unit
# clock gates on the ungated trunk. It builds into a folder of its own and has
# no power recovery, so that its released layout is the flow's last stage.
IMPL_NAME = redondela_tv_lp
BUILD = build/$(IMPL_NAME)
export DESIGN_JSON = design.json
SIGNOFF_CONFIG = signoff/$(IMPL_NAME).toml
RELEASE_FINAL = $(FINAL)

# The trunk from the clk pin on the west edge, south of the SRAM column and
# east to the root between the moment unit, the eigensolver and the egress,
# in um. Each unit gate is locked where its unit's branch leaves it.
export CLOCK_TRUNK = 12 602 200 460 1180 460 1250 480

# The capture registers and memories are balanced with the other flip-flops
# once the tree stands, to 50 ps on the mean, with up to ten buffers each,
# and trimmed on the routed layout (flow/capture_clocks.tcl). Clock cells are
# pulled only into the channels, and then stay where they are.
export CAPTURE_BALANCE = 1
export CAPTURE_TOLERANCE = 0.05
export CAPTURE_MAX_BUFFERS = 10
export CAPTURE_DELAY_BUFFER = sg13g2_buf_2
export CAPTURE_BUFFER_DELAY = 0.10
export CAPTURE_MOVE_REACH = 250
export CAPTURE_PIN_TOLERANCE = 0.10
# A register clocked 0.2 ns or more after the others' mean has the weakest
# buffer on its clock path that drives over 300 um of wire sized up.
export CLOCK_OUTLIER_LATE = 0.2
export CLOCK_OUTLIER_WIRE = 300
export CLOCK_OUTLIER_BUFFER = sg13g2_buf_8
export CLOCK_CELLS_STAY = 1

# The ECO repairs setup to 0.15 ns, since the specification's goal asks 0.10
# at sign-off, which reads setup up to 20 ps worse than the router.
export ECO_SETUP_SLACK_MARGIN = 0.15


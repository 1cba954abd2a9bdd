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
# once the tree stands, to 50 ps on the mean, with up to ten buffers each.
export CAPTURE_BALANCE = 1
export CAPTURE_TOLERANCE = 0.05
export CAPTURE_MAX_BUFFERS = 10
export CAPTURE_DELAY_BUFFER = sg13g2_buf_2
export CAPTURE_BUFFER_DELAY = 0.10
export CLOCK_CELLS_STAY = 1

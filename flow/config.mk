export DESIGN_NAME = redondela_tv
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/$(PLATFORM)
export NUM_CORES = 4

# kit views
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
# the memories' Liberty is read from copies that the Makefile makes
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(SRAMS),$(MEMORY_LIB_DIR)/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(SRAMS),$(MEMORY_LIB_DIR)/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach m,$(SRAMS),$(MEMORY_LIB_DIR)/$(m)_typ_1p20V_25C.lib)

# synthesis
# Scan flops and the clock gate without test enable are kept out, since scan is
# inserted after the floorplan and every gate must take scan_en.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* \
  sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp
export SYNTH_CLOCK_GATE_CELLS = sg13g2_slgcp_1
export SYNTH_UNITS = hit_ingress time_walk hit_convert frame_store centroid_div moment_unit \
  eigen_solver track_egress bypass_pipe apb_bridge reg_file
export SDC_FILE = constraints/func.sdc
export SHIFT_SDC_FILE = constraints/shift.sdc

# floorplan
export PLACE_SITE = CoreSite
export CORE_UTILIZATION = 52
# the outline as frozen with the RTL: core 1654.56 x 1179.36 um
export FROZEN_CORE_ROWS = 312
export FROZEN_CORE_SITES = 3447
export MAX_UTILIZATION = 70
# height over width, 1 / 1.4
export CORE_ASPECT_RATIO = 0.714286
export CORE_MARGIN = 10
export EAST_TO_WEST_RATIO = 2
export MACRO_PLACE_HALO = 10
export MACRO_GAP = 5.04
export MACRO_ROW_CLEARANCE = 2.52
export CHANNEL_TRACK_USE = 0.8
export REGION_FILL = 0.7
export BYPASS_PIN_PITCH = 0.96
export PIN_ORDER_FILE = flow/pins.cfg
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
# Tied pins share a cell once placed: the Liberty's fanout limit of 8, and a
# reach of about seven rows, so that a shared tie adds no more wire than a
# short local net.
export TIE_CELLS = sg13g2_tielo/L_LO sg13g2_tiehi/L_HI
export TIE_MAX_FANOUT = 8
export TIE_MAX_DISTANCE = 25
export TIE_SEPARATION = 0.5

# scan
export SCAN_FLOP_MAP = sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
export SCAN_CHAINS = 8
export SCAN_CORE_CHAINS = 7
export SCAN_OUT_GATE = sg13g2_and2_1

# power grid
export PDN_STRAP_WIDTH = 4.0
export PDN_STRAP_PITCH = 60.0
export PDN_STRAP_OFFSET = 20.0
export PDN_SRAM_STRAP_WIDTH = 2.0
export PDN_SRAM_STRAP_PITCH = 20.0
export PDN_SRAM_STRAP_OFFSET = 5.0

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1

# scan_en and reset trees: the Liberty's fanout limit, the kit's signal wire
# capacitance in fF/um, and each buffer's largest load in fF for an output
# transition of 0.3 ns at the slow corner
export TREE_MAX_FANOUT = 8
export TREE_WIRE_CAP = 0.173
export TREE_BUFFERS = sg13g2_buf_1 46 sg13g2_buf_2 91 sg13g2_buf_4 180 sg13g2_buf_8 364 sg13g2_buf_16 726

# layout repairs may size scan flops and use the delay cells for hold
export LAYOUT_DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 \
  sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SLEW = 0.18
export CTS_MAX_SKEW = 0.15
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.1

# routing: signals on Metal1 to TopMetal1, TopMetal2 left to the chip
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = TopMetal1
export ROUTING_LAYER_ADJUSTMENTS = Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15
export GRT_CONGESTION_ITERATIONS = 50
export ANTENNA_DIODE_CELL = sg13g2_antennanp
export ANTENNA_RATIO_MARGIN = 30

# detailed routing and fill
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# ECO on the routed layout
export ECO_SLEW_MARGIN = 20
export ECO_PIN_BUFFER = sg13g2_buf_4
export ECO_RC_FACTORS = slow 1.12 fast 0.88

# stream: the kit's cells and memories, whose bit-cell kit has empty cells
export GDS_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(SRAMS),$(PLATFORM_DIR)/gds/$(m).gds)
export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

include = ["signoff/redondela_tv.limits.toml", "signoff/shared_settings.toml"]
design = "design_minhits.json"

[vars]
layout = "build/redondela_tv_spare/eco_final/final"
netlist = "build/redondela_tv_minhits/synth/synth.v"

# release 1.5's netlist: the resynthesized patched RTL
[files]
synth = "$netlist"
def = "$layout.def"
gds = "$layout.gds"

# the standard grade's modes, whose constraints take the core period of
# 7.27 ns
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[frozen]
start = "build/redondela_tv_minhits/eco_final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "netlist"]
except = ["spare_*",
  "tree_rst_n_spare_0", "tree_rst_n_spare_1", "tree_rst_n_spare_2", "tree_rst_n_spare_3", "tree_rst_n_spare_4",
  "tree_rst_n_spare_5", "tree_rst_n_spare_6", "tree_rst_n_spare_7", "tree_rst_n_spare_8", "tree_rst_n_spare_9",
  "tree_rst_n_spare_10", "tree_rst_n_spare_11", "tree_rst_n_spare_12", "tree_rst_n_spare_13", "tree_rst_n_spare_14",
  "tree_rst_n_spare_15", "tree_rst_n_spare_16", "tree_rst_n_spare_17", "tree_rst_n_spare_18", "tree_rst_n_spare_19",
  "tree_rst_n_spare_20", "tree_rst_n_spare_21", "tree_rst_n_spare_22", "tree_rst_n_spare_23", "tree_rst_n_spare_24",
  "tree_rst_n_spare_25", "tree_rst_n_spare_26", "tree_rst_n_spare_27", "tree_rst_n_spare_28", "tree_rst_n_spare_29",
  "tree_rst_n_spare_30", "tree_rst_n_spare_31", "tree_rst_n_spare_32", "tree_rst_n_spare_33", "tree_rst_n_spare_34",
  "tree_scan_en_spare_0", "tree_scan_en_spare_1", "tree_scan_en_spare_2", "tree_scan_en_spare_3",
  "tree_scan_en_spare_4", "tree_scan_en_spare_5", "tree_scan_en_spare_6", "tree_scan_en_spare_7",
  "tree_scan_en_spare_8", "tree_scan_en_spare_9", "tree_scan_en_spare_10", "tree_scan_en_spare_11",
  "tree_scan_en_spare_12", "tree_scan_en_spare_13"]
reason = "release 1.6 adds a pool of spare cells to the routed release-1.5 layout: every start cell keeps its place and connections and the clock tree its cells and sinks, so that the chip keeps the 1.1 abstract; the spare cells, their tie cells and tie nets carry the prefix spare_, and the buffers named here join the spare flip-flops' reset and scan-enable pins to the core reset and scan_en trees, hung from leaves of the trees, since a metal-only change cannot add a buffer to a full tree net"

# the stage's own goals: the standard grade's setup margin at the slow corner,
# and at most release 1.5's area plus 3.0% of release 1.1's 666,607 um2
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.10

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 0.10

[[goal]]
figure = "cell_area_um2"
max = 689400
# The bench takes twelve runs at most: the six runs of the released bench
# that the power figures and the register and reset tests need and six of
# the minimum frame size stand in the design description, and the others run
# here, on the same patched bench.
[[extra_bench]]
top = "redondela_tv_tb"
files = ["build/redondela_tv_minhits/src/tb/redondela_tv_tb.sv"]
plusargs = ["+test=random +seed=7", "+test=short", "+test=reset_phases +seed=5 +verilator+rand+reset+2",
  "+test=reset_phases +seed=6 +verilator+rand+reset+2", "+test=table_reset +seed=8", "+test=apb_reset_write +seed=9",
  "+test=minhits_throughput +seed=27"]

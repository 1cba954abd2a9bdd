include = ["signoff/redondela_tv.limits.toml", "signoff/shared_settings.toml"]
design = "design_minhits.json"

[vars]
layout = "build/redondela_tv_minhits/eco_final/final"
netlist = "build/redondela_tv_minhits/synth/synth.v"

# the resynthesized patched RTL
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
start = "build/redondela_tv/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["eco_minhits_clock_leaf",
  "u_reg_file.cfg_min_hits[0]$_DFFE_PP0P_",
  "u_reg_file.cfg_min_hits[1]$_DFFE_PP0P_",
  "u_reg_file.cfg_min_hits[2]$_DFFE_PP0P_",
  "u_reg_file.cfg_min_hits[3]$_DFFE_PP0P_",
  "u_reg_file.cfg_min_hits[4]$_DFFE_PP0P_",
  "u_reg_file.cfg_min_hits[5]$_DFFE_PP0P_",
  "u_reg_file.cfg_min_hits[6]$_DFFE_PP0P_",
  "u_reg_file.cfg_min_hits[7]$_DFFE_PP0P_",
  "u_reg_file.cfg_min_hits[8]$_DFFE_PP0P_"]
reason = "release 1.5 adds the minimum frame size to the routed release-1.1 layout as a functional ECO: every start cell keeps its place and the clock tree its cells and sinks, so that the chip keeps the 1.1 abstract; the nine MINHITS flip-flops join the register file's gated tree, six of them on one added leaf buffer, since its leaves near the register had room for three"

# the ECO's own goals: the standard grade's setup margin at the slow corner,
# and at most 0.5% more standard-cell area than release 1.1's 666,607 um2
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.10

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 0.10

[[goal]]
figure = "cell_area_um2"
max = 669940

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

include = ["signoff/redondela_tv.limits.toml", "signoff/shared_settings.toml"]
design = "design_flags.json"

[vars]
layout = "build/redondela_tv_flags/eco_final/final"
netlist = "build/redondela_tv_flags/synth/synth.v"

# the resynthesized patched RTL of release 1.7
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
start = "build/redondela_tv_spare/eco_final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1"]
except = ["spare_full03_flop1_1", "spare_critical51_flop1_0"]
reason = "release 1.7 makes the sticky status flags in the metal layers alone on the routed release-1.6 layout: no cell is added, removed, moved or resized, fill included, and Via4, Metal5, TopVia1 and TopMetal1 stay as in release 1.6; the two spare flip-flops named here become the flags' registers, and each joins a clock leaf as a sink, dropped on the register file's gated tree and suppressed on an ungated leaf at the egress"

# the change's own goals: the standard grade's setup margin at the slow
# corner, and release 1.6's standard-cell area as its sign-off reports it
# (688,158.3744 um2), since no cell is added
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.10

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 0.10

[[goal]]
figure = "cell_area_um2"
max = 688158.3744

# The bench takes twelve runs at most: the six runs of the released bench
# that the power figures and the register and reset tests need and six of
# the flags stand in the design description, and the others, release 1.5's
# among them, run here, on the same patched bench.
[[extra_bench]]
top = "redondela_tv_tb"
files = ["build/redondela_tv_flags/src/tb/redondela_tv_tb.sv"]
plusargs = ["+test=flags_events +seed=31", "+test=minhits_registers +seed=21", "+test=minhits_thresholds +seed=22",
  "+test=minhits_hold +seed=23", "+test=minhits_stream +seed=24", "+test=minhits_random +seed=25",
  "+test=minhits_resets +seed=26 +verilator+rand+reset+2", "+test=minhits_throughput +seed=27",
  "+test=random +seed=7", "+test=short", "+test=reset_phases +seed=5 +verilator+rand+reset+2",
  "+test=reset_phases +seed=6 +verilator+rand+reset+2", "+test=table_reset +seed=8", "+test=apb_reset_write +seed=9"]

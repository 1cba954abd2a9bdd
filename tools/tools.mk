SYNTHESIZE = gatesyn tools/synth.tcl
SYNTHESIZE_TRIAL = gatesyn tools/synth_trial.tcl
LAYOUT = laypnr -exit
EQUIVALENCE = tools/equivalence.sh
LAYOUT_LOG_CHECK = tools/layout_log_check.sh
TOOL_VERSIONS = gatesyn --version; laypnr -version; eqcheck --version; poppy --version

# own checks and reports on the layout database
LAYOUT_SHELL = laypnr -no_init -exit

# The extraction and every figure read off the timer stay on OpenROAD and
# OpenSTA. laypnr's extraction and delay calculation differ from them, and the
# ECO and the views need sign-off's parasitics.
export OPENROAD = openroad -no_init -exit
STA = sta -no_init -no_splash -exit

# unit benches, with the options that Verilator took
VERILATE = poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
	-j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

# The tree builder bounds slew and skew by options of its own, and copies no
# clock gate, so that the RTL's two levels of gating stay as they are.
export CTS_TOOL_ARGS = -max_slew $(CTS_MAX_SLEW) -max_skew $(CTS_MAX_SKEW) -no_gate_clones

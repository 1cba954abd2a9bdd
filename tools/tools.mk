SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = laypnr -exit
EQUIVALENCE = tools/equivalence.sh
LAYOUT_LOG_CHECK = tools/layout_log_check.sh
TOOL_VERSIONS = gatesyn --version; laypnr -version; eqcheck --version

# The tree builder bounds slew and skew by options of its own, and copies no
# clock gate, so that the RTL's two levels of gating stay as they are.
export CTS_TOOL_ARGS = -max_slew $(CTS_MAX_SLEW) -max_skew $(CTS_MAX_SKEW) -no_gate_clones

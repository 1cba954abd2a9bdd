SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = laypnr -exit
EQUIVALENCE = tools/equivalence.sh
LAYOUT_LOG_CHECK = tools/layout_log_check.sh
TOOL_VERSIONS = gatesyn --version; laypnr -version; eqcheck --version

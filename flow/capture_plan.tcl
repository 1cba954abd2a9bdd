# The capture registers' balance on the routed layout, read by the sign-off
# timer, whose clock arrivals in the channels differ from the router's by up
# to 0.3 ns. The ECO carries the plan out.
source scripts/read_design.tcl
read_spef $::env(PLAN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/clock_gates.tcl
source flow/capture_clocks.tcl
write_capture_plan $::env(CAPTURE_PLAN)

source [file join [file dirname [info script]] read_design.tcl]

# the netlist of the layout as it stands, clock tree and repairs included
write_verilog $::env(NETLIST_OUT)

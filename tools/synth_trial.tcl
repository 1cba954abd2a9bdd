# The released synthesis script, tools/synth.tcl, run unchanged with one
# addition around its synthesize command, for the resynthesis trials of the
# release-1.5 ECO. Its netlists are reports and go no further.
#
#   gatesyn tools/synth_trial.tcl OUT_DIR [units]
#
# From the environment, each optional:
#   TRIAL_CHOICES_OUT  write how operators and registers were built (report_choices)
#   TRIAL_CHOICES_IN   build them as such a file tells (synthesize -like)
#   TRIAL_BORDERS_OUT  write the times at the borders of the kept units (report_borders)
#   TRIAL_BORDERS_IN   keep the border times of such a file (synthesize -borders)
#   TRIAL_NETLIST_OUT  write the netlist, also of the units form
rename synthesize released_synthesize
proc synthesize {args} {
  set follow {}
  if {[info exists ::env(TRIAL_CHOICES_IN)]} {
    lappend follow -like $::env(TRIAL_CHOICES_IN)
  }
  if {[info exists ::env(TRIAL_BORDERS_IN)]} {
    lappend follow -borders $::env(TRIAL_BORDERS_IN)
  }
  released_synthesize {*}$follow {*}$args
  if {[info exists ::env(TRIAL_CHOICES_OUT)]} {
    report_choices > $::env(TRIAL_CHOICES_OUT)
  }
  if {[info exists ::env(TRIAL_BORDERS_OUT)]} {
    report_borders > $::env(TRIAL_BORDERS_OUT)
  }
  if {[info exists ::env(TRIAL_NETLIST_OUT)]} {
    write_netlist $::env(TRIAL_NETLIST_OUT)
  }
}
source tools/synth.tcl

# Estimates as the sign-off timer makes them, for steps that balance clock
# arrivals, and back to the router's own forecast for the repairs.
proc estimate_as_signoff {} {
  set_estimate_model openroad
}

proc estimate_as_flow {} {
  set_estimate_model forecast
}

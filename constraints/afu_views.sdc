# FUNCTIONAL CONSTRAINTS WITHOUT INPUT DRIVERS
# OpenSTA can't take a driving cell off a port once it is set (set_drive and set_input_transition
# leave it in place), so afu_func.sdc is read with set_driving_cell turned off. write_timing_model
# would otherwise count the clock pin's buffer into every arc, and the row's own clock net after it.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
try {
  source [file join [file dirname [info script]] afu_func.sdc]
} finally {
  rename set_driving_cell {}
  rename views_set_driving_cell set_driving_cell
}

# INPUT CHECKS FOR A VIEW
# Measures each input check of afu on the layout's database at one corner (input_checks.tcl), once
# without and once with the constraints' derates, for write_timing_view.tcl.
foreach liberty $::env(VIEWS_LIBERTY) { read_liberty $liberty }
read_db $::env(VIEWS_DB)
set ::clock_tree_built 1
source [file join [file dirname [info script]] input_checks.tcl]
views_read_constraints $::env(VIEWS_SDC)
# After the constraints, as in the writer's session.
read_spef $::env(VIEWS_SPEF)

set derated [views_input_checks]
unset_timing_derate
set plain [views_input_checks]

set file [open $::env(VIEWS_CHECKS).part w]
puts $file [join {kind pin clock edge transition plain_ns derated_ns} \t]
dict for {key value} $plain {
  if {![dict exists $derated $key]} { error "measure_inputs: $key found only without derates" }
  puts $file [join [concat $key [format %.5f $value] [format %.5f [dict get $derated $key]]] \t]
}
close $file
if {[dict size $plain] != [dict size $derated]} { error "measure_inputs: [dict size $derated] checks with derates, [dict size $plain] without" }
file rename -force $::env(VIEWS_CHECKS).part $::env(VIEWS_CHECKS)
puts "measure_inputs: [dict size $plain] input checks in $::env(VIEWS_CHECKS)"

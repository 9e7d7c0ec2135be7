# ONE CORNER
foreach liberty $::env(VIEWS_LIBERTY) { read_liberty $liberty }
read_db $::env(VIEWS_DB)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# INPUT DRIVERS
# OpenSTA writes back every driving cell that it holds, so none may show in its copy.
write_sdc -no_timestamp $::env(VIEWS_READ_SDC)
set file [open $::env(VIEWS_READ_SDC)]
set drivers [regexp -all -line {^set_driving_cell} [read $file]]
close $file
if {$drivers} { error "$drivers set_driving_cell commands survive in $::env(VIEWS_SDC)" }

# PARASITICS
# Read once the constraints are in. OpenSTA reduces each net with the port load that it sees at
# the first timing after the SPEF, and keeps that reduction when write_timing_model sets the
# loads aside. Timed before, every output arc would carry the constraints' 10 fF twice.
read_spef $::env(VIEWS_SPEF)

# TIMING MODEL
set written $::env(VIEWS_LIB).part
write_timing_model -library_name afu_$::env(VIEWS_CORNER) -cell_name afu $written

# NO SLEW AT THE INPUTS
foreach port [all_inputs] {
  foreach transition {rise fall} {
    set slew [get_property $port slew_max_$transition]
    if {$slew != 0} {
      file delete $written
      error "input [get_full_name $port] has a $transition slew of $slew ns"
    }
  }
}
puts "views: no driving cell in the constraints and no slew at any of [llength [all_inputs]] inputs"

# OUTPUT TABLES
# write_timing_model takes the load axis of an output arc as the whole load of its driver, and
# drops the driver's own net inside the macro. An output driven over a long net (a scan chain's
# last flop) then comes out far too fast, so each table is read again at the inner net's
# capacitance plus the outer load. The inner capacitance is the one the model gives the pin.
proc shift_table {index values inner} {
  set shifted {}
  foreach load $index {
    set load [expr {$load + $inner}]
    for {set i 1} {$i < [llength $index] - 1 && $load > [lindex $index $i]} {incr i} {}
    set low [lindex $index $i-1]
    set share [expr {($load - $low) / ([lindex $index $i] - $low)}]
    lappend shifted [format %.5f [expr {[lindex $values $i-1] + $share * ([lindex $values $i] - [lindex $values $i-1])}]]
  }
  return [join $shifted ,]
}

# SUPPLY PINS
# The model lists the supply ports as plain inputs, which the LEF gives as power and ground.
set block [ord::get_db_block]
set supplies [dict create]
foreach bterm [$block getBTerms] {
  switch [$bterm getSigType] {
    POWER { dict set supplies [$bterm getName] primary_power }
    GROUND { dict set supplies [$bterm getName] primary_ground }
  }
}

set file [open $written]
set lines [split [read $file] \n]
close $file
set rewritten {}
set pin ""
set shifted 0
for {set i 0} {$i < [llength $lines]} {incr i} {
  set line [lindex $lines $i]
  if {[regexp {^(\s*)nom_voltage\s*:\s*([\d.]+);} $line -> indent volts]} {
    lappend rewritten $line
    dict for {name type} $supplies {
      lappend rewritten "${indent}voltage_map ($name, [expr {$type eq "primary_power" ? $volts : 0.0}]);"
    }
    continue
  }
  if {[regexp {^(\s*)pin\("([^"]+)"\)} $line -> indent pin]} {
    set direction ""
    set inner 0.0
    if {[dict exists $supplies $pin]} {
      while {![regexp {^\s*\}} [lindex $lines $i]]} { incr i }
      lappend rewritten "${indent}pg_pin(\"$pin\") \{" "${indent}  pg_type : [dict get $supplies $pin];" \
        "${indent}  voltage_name : $pin;" "${indent}\}"
      continue
    }
  }
  regexp {^\s*direction\s*:\s*(\w+);} $line -> direction
  regexp {^\s*capacitance\s*:\s*([\d.]+);} $line -> inner
  if {$pin ne "" && $direction eq "output" && [regexp {^\s*index_1\("([^"]+)"\)} $line -> numbers]} {
    set index [split [string map {" " ""} $numbers] ,]
    set next [lindex $lines $i+1]
    if {[regexp {^(\s*)values\("([^"]+)"\)(.*)$} $next -> indent values rest]} {
      lappend rewritten $line "${indent}values(\"[shift_table $index [split $values ,] $inner]\")$rest"
      incr i
      incr shifted
      continue
    }
  }
  lappend rewritten $line
}
set file [open $written w]
puts -nonewline $file [join $rewritten \n]
close $file
file rename -force $written $::env(VIEWS_LIB)
puts "views: $shifted output tables read again with their inner load, supplies [dict keys $supplies] made pg_pin"

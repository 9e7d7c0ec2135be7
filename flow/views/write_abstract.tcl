set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# ABSTRACT
read_db $::env(VIEWS_DB)
set written $::env(VIEWS_LEF).part
write_abstract_lef -bloat_occupied_layers $written

# OBSTRUCTIONS
# The writer blocks each layer that holds shapes over their bounding box, which stops short of the
# north edge, where no pin or shape reaches. The macro owns Metal1 to TopMetal1 over its whole
# outline, so each of them is blocked over the die instead. The pins stay under the obstruction, as
# they were under the writer's, and are reached at the edge.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {format %.3f [expr {double($value) / $dbu}]}]
set owned {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

set channel [open $written]
set lines [split [read -nonewline $channel] \n]
close $channel
set start [lsearch -regexp $lines {^\s*OBS\s*$}]
set end [lsearch -start [expr {max($start, 0)}] -regexp $lines {^\s*END\s*$}]
if {$start < 0 || $end < 0} { error "$written has no OBS section" }
foreach line [lrange $lines $start $end] {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer] && $layer ni $owned} {
    error "write_abstract_lef blocked $layer, outside Metal1 to TopMetal1"
  }
}
set section [list "  OBS"]
foreach layer $owned {
  lappend section "    LAYER $layer ;" "      RECT $outline ;"
}
lappend section "  END"
set channel [open $written w]
puts $channel [join [lreplace $lines $start $end {*}$section] \n]
close $channel

# READ BACK
read_lef $written
set master [[ord::get_db] findMaster afu]
if {$master eq "NULL"} { error "$written holds no macro afu" }

# OUTLINE
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fail "size [$master getWidth] x [$master getHeight], die [$die dx] x [$die dy]"
}

# PINS
# Every port is a pin of the same name and type, with exactly the shapes of the layout. Signal
# pins touch the edge, and supplies lie on TopMetal1 only.
set shapes [dict create]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend shapes [$mterm getName] [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set signals 0
set supplies 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} { fail "port $name has no pin"; continue }
  if {[$mterm getSigType] ne [$bterm getSigType] || [$mterm getIoType] ne [$bterm getIoType]} {
    fail "pin $name is [$mterm getSigType] [$mterm getIoType], the port [$bterm getSigType] [$bterm getIoType]"
  }
  set layout {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layout [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set drawn [expr {[dict exists $shapes $name] ? [dict get $shapes $name] : {}}]
  if {[lsort $drawn] ne [lsort $layout]} { fail "pin $name has shapes {$drawn}, the layout {$layout}" }
  if {[$bterm getSigType] in {POWER GROUND}} {
    incr supplies
    foreach shape $drawn {
      if {[lindex $shape 0] ne "TopMetal1"} { fail "supply pin $name has a shape on [lindex $shape 0]" }
    }
    continue
  }
  incr signals
  foreach shape $drawn {
    lassign $shape layer x0 y0 x1 y1
    if {$x0 != [$die xMin] && $y0 != [$die yMin] && $x1 != [$die xMax] && $y1 != [$die yMax]} {
      fail "pin $name on $layer does not touch the edge"
    }
  }
}
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
  fail "[llength [$master getMTerms]] pins for [llength [$block getBTerms]] ports"
}
if {$supplies < 2} { fail "$supplies supply pins" }

# ABUTMENT
# Each stream input faces its output on the opposite edge, on the same layer and track.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match wi_* $name]} continue
  set partner [string replace $name 0 1 eo]
  if {![dict exists $shapes $partner]} { fail "$name has no $partner"; continue }
  lassign [lindex [dict get $shapes $name] 0] layer x0 y0 x1 y1
  lassign [lindex [dict get $shapes $partner] 0] partner_layer px0 py0 px1 py1
  if {$layer ne $partner_layer || $y0 != $py0 || $y1 != $py1 || $x0 != [$die xMin] || $px1 != [$die xMax]} {
    fail "$name ($layer, $x0 $y0) and $partner ($partner_layer, $px1 $py0) do not face each other"
  }
}

puts "abstract: $signals signal pins, $supplies supply pins, [llength [$master getObstructions]] obstructions"
if {$failures} {
  file delete $written
  puts "ABSTRACT CHECK FAILED: $failures"
  exit 1
}
file rename -force $written $::env(VIEWS_LEF)
puts "ABSTRACT CHECK PASSED"

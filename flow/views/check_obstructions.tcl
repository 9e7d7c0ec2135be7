set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# Pieces of a set of disjoint boxes {x0 y0 x1 y1} that lie outside one box
proc subtract {pieces box} {
  lassign $box x0 y0 x1 y1
  set left {}
  foreach piece $pieces {
    lassign $piece a0 b0 a1 b1
    if {$x0 >= $a1 || $x1 <= $a0 || $y0 >= $b1 || $y1 <= $b0} {
      lappend left $piece
      continue
    }
    set middle0 [expr {max($a0, $x0)}]
    set middle1 [expr {min($a1, $x1)}]
    if {$a0 < $x0} { lappend left [list $a0 $b0 $x0 $b1] }
    if {$x1 < $a1} { lappend left [list $x1 $b0 $a1 $b1] }
    if {$b0 < $y0} { lappend left [list $middle0 $b0 $middle1 $y0] }
    if {$y1 < $b1} { lappend left [list $middle0 $y1 $middle1 $b1] }
  }
  return $left
}

# ABSTRACT UNDER TEST
set lef $::env(OBSTRUCTION_LEF)
if {![file isfile $lef]} {
  puts "OBSTRUCTION CHECK FAILED: $lef does not exist"
  exit 1
}
read_lef $::env(OBSTRUCTION_TECH_LEF)
read_lef $lef
set tech [[ord::get_db] getTech]
set master [[ord::get_db] findMaster afu]
if {$master eq "NULL"} {
  puts "OBSTRUCTION CHECK FAILED: $lef holds no macro afu"
  exit 1
}
set dbu [$tech getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set outline [list 0 0 $width $height]

# SHAPES BY LAYER
set obstructions [dict create]
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set pins [dict create]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend pins [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# ABOVE TOPMETAL1 AND OUTSIDE THE OUTLINE
# TopVia2 and TopMetal2 belong to the chip, which crosses the macro with its supply straps there.
set top [[$tech findLayer TopMetal1] getNumber]
dict for {layer boxes} $obstructions {
  if {[[$tech findLayer $layer] getNumber] > $top} { fail "obstruction on $layer, above TopMetal1" }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} { fail "obstruction on $layer leaves the outline" }
  }
}

# METAL1 TO TOPMETAL1
# Every point of the outline is blocked on each layer, or lies in a pin shape of that layer.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set open [list $outline]
  set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  foreach box $boxes { set open [subtract $open $box] }
  set blocked [expr {double($width) * $height}]
  foreach piece $open {
    lassign $piece x0 y0 x1 y1
    set blocked [expr {$blocked - double($x1 - $x0) * ($y1 - $y0)}]
  }
  if {[dict exists $pins $layer]} {
    foreach box [dict get $pins $layer] { set open [subtract $open $box] }
  }
  set unblocked 0.0
  foreach piece $open {
    lassign $piece x0 y0 x1 y1
    set unblocked [expr {$unblocked + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
  }
  puts [format "%-9s obstruction rectangles %d, outline blocked %.4f%%, open outside pins %.2f um2" \
          $layer [llength $boxes] [expr {100.0 * $blocked / $width / $height}] $unblocked]
  if {[llength $open]} {
    set x0 [tcl::mathfunc::min {*}[lmap piece $open {lindex $piece 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap piece $open {lindex $piece 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap piece $open {lindex $piece 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap piece $open {lindex $piece 3}]]
    fail [format "%s is open over %.2f um2 within (%g %g) to (%g %g)" $layer $unblocked \
            [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
  }
}

if {$failures} {
  puts "OBSTRUCTION CHECK FAILED: $failures"
  exit 1
}
puts "OBSTRUCTION CHECK PASSED"

source $::env(AFU_ROW_SCRIPTS)/arrangement.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan [row_arrangement]
lassign [dict get $plan core] ::row_core_x ::row_core_y
set ::row_site_w [dict get $plan site_w]
set ::row_h [dict get $plan row_h]
set strip_rows $::env(AFU_ROW_STRIP_ROWS)

# ROWS
# The macros abut the strips, so the rows end at the macro edges.
cut_rows -halo_width_x 0 -halo_width_y 0

array unset ::row_spans
array unset ::row_taken
set ::row_kept {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set index [expr {round(($y / double($dbu) - $::row_core_y) / $::row_h)}]
  set first [expr {round(($x / double($dbu) - $::row_core_x) / $::row_site_w)}]
  lappend ::row_spans($index) [list $first [expr {$first + [$row getSiteCount]}] [$row getOrient]]
}

# Orientation of the row span that holds sites first to last, or empty where they are not free.
proc row_free {index first last} {
  if {![info exists ::row_spans($index)]} { return "" }
  foreach span $::row_spans($index) {
    lassign $span start end orient
    if {$first < $start || $last >= $end} continue
    for {set site $first} {$site <= $last} {incr site} {
      if {[info exists ::row_taken($index,$site)]} { return "" }
    }
    return $orient
  }
  return ""
}

# Places a new cell centred as near x (um) as the free sites allow, in the first of the listed rows
# that costs least; a row further down the list costs one row height more. The cell is fixed and
# later kept from sizing and removal, because each one stands where its pin needs it.
proc row_place {master_name name x rows} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [row_find_master $master_name]
  set width [expr {round([$master getWidth] / double($dbu) / $::row_site_w)}]
  set centre [expr {round(($x - $::row_core_x) / $::row_site_w - $width / 2.0)}]
  set best ""
  set rank 0
  foreach index $rows {
    set penalty [expr {$rank * $::row_h / $::row_site_w}]
    for {set step 0} {$step < 4000} {incr step} {
      if {$best ne "" && $step + $penalty >= [lindex $best 0]} break
      foreach site [list [expr {$centre - $step}] [expr {$centre + $step}]] {
        set orient [row_free $index $site [expr {$site + $width - 1}]]
        if {$orient ne ""} {
          set best [list [expr {$step + $penalty}] $index $site $orient]
          break
        }
      }
      if {$orient ne ""} break
    }
    incr rank
  }
  if {$best eq ""} { error "no free sites for $name near x $x in rows $rows" }
  lassign $best cost index site orient
  for {set taken $site} {$taken < $site + $width} {incr taken} { set ::row_taken($index,$taken) 1 }

  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation [expr {round(($::row_core_x + $site * $::row_site_w) * $dbu)}] [expr {round(($::row_core_y + $index * $::row_h) * $dbu)}]
  $inst setPlacementStatus FIRM
  lappend ::row_kept $inst
  return $inst
}

proc row_name {text} {
  return [string map {[ _ ] {}} $text]
}

proc row_centre_x {object} {
  set box [$object getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc row_centre_y {object} {
  set box [$object getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Puts a buffer between net and the given loads; returns the buffer's output net.
proc row_buffer {net loads master_name name x rows} {
  set block [ord::get_db_block]
  set buffer [row_place $master_name $name $x $rows]
  set output [odb::dbNet_create $block ${name}_out]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  return $output
}

# Puts a buffer between a macro output and its port; returns the net between the macro and the
# buffer. The port keeps its own net, so the netlist keeps the port's name on the port.
proc row_buffer_driver {net driver master_name name x rows} {
  set block [ord::get_db_block]
  set buffer [row_place $master_name $name $x $rows]
  set input [odb::dbNet_create $block ${name}_in]
  $driver disconnect
  $driver connect $input
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  return $input
}

proc row_diode {net name x rows} {
  set diode [row_place $::env(AFU_ROW_DIODE_CELL) $name $x $rows]
  [$diode findITerm A] connect $net
}

# Rows of the south strip, numbered from its south edge, and rows of an end strip around a height.
proc row_band {first last} {
  set rows {}
  for {set index $first} {$index <= $last} {incr index} { lappend rows $index }
  return $rows
}

proc row_around {y} {
  set index [expr {int(floor(($y - $::row_core_y) / $::row_h))}]
  set rows [list $index]
  for {set step 1} {$step <= 6} {incr step} { lappend rows [expr {$index + $step}] [expr {$index - $step}] }
  return $rows
}

set input_rows [row_band 0 3]
set trunk_rows [row_band 3 6]
set leaf_rows [row_band 6 [expr {$strip_rows - 2}]]
set output_rows [row_band 5 [expr {$strip_rows - 2}]]
set diode_rows [row_band [expr {$strip_rows - 1}] [expr {$strip_rows - 1}]]
lappend diode_rows [expr {$strip_rows - 2}]

# SHARED TREES
# Each shared port reaches the four macros through a tree whose branches are mirror images, so the
# clocks arrive together at every macro pin. The trunk is repeated every half macro width.
proc row_tree {net x targets port depth} {
  if {[llength $targets] == 1} {
    lassign [lindex $targets 0] pin pin_x
    set leaf [row_buffer $net [list $pin] $::env(AFU_ROW_LEAF_CELL) [row_name ${port}_leaf_[[$pin getInst] getName]] $pin_x $::row_leaf_rows]
    lappend ::row_kept $leaf
    row_diode $leaf [row_name ${port}_antenna_[[$pin getInst] getName]] $pin_x $::row_diode_rows
    return
  }
  set half [expr {[llength $targets] / 2}]
  foreach side [list [lrange $targets 0 [expr {$half - 1}]] [lrange $targets $half end]] direction {west east} {
    if {[llength $side] == 1} {
      row_tree $net $x $side $port $depth
      continue
    }
    set centre 0.0
    foreach target $side { set centre [expr {$centre + [lindex $target 1] / [llength $side]}] }
    set name [row_name ${port}_${direction}$depth]
    set repeated [row_buffer $net {} $::env(AFU_ROW_TRUNK_CELL) ${name}_repeater [expr {($x + $centre) / 2.0}] $::row_trunk_rows]
    set branch [row_buffer $repeated {} $::env(AFU_ROW_TRUNK_CELL) ${name}_branch $centre $::row_trunk_rows]
    lappend ::row_kept $repeated $branch
    lappend ::row_trunks $repeated $branch
    row_tree $branch $centre $side $port [expr {$depth + 1}]
  }
}

set ::row_leaf_rows $leaf_rows
set ::row_trunk_rows $trunk_rows
set ::row_diode_rows $diode_rows

# The clock trunks are wide, so that their delay depends little on the layer that the router picks
# for each branch; the router keeps clock nets on Metal4 and Metal5.
create_ndr -name clock_trunk -width {Metal4 0.6 Metal5 0.6} -spacing {Metal4 0.42 Metal5 0.42}

set shared 0
foreach bterm [$block getBTerms] {
  lassign [row_port_target [$bterm getName]] index pin
  if {$index ne "shared"} continue
  set net [$bterm getNet]
  set targets {}
  foreach iterm [$net getITerms] { lappend targets [list $iterm [row_centre_x $iterm]] }
  set targets [lsort -real -index 1 $targets]
  set x [row_centre_x $bterm]
  set root [row_buffer $net {} $::env(AFU_ROW_TRUNK_CELL) [row_name ${pin}_root] $x $input_rows]
  lappend ::row_kept $root
  set ::row_trunks [list $root]
  row_tree $root $x $targets $pin 0
  if {$pin in {clk reg_clk}} {
    foreach tree_net [$block getNets] {
      if {[string match ${pin}_* [$tree_net getName]]} { $tree_net setSigType CLOCK }
    }
    foreach trunk $::row_trunks { assign_ndr -ndr clock_trunk -net [$trunk getName] }
  }
  incr shared
}

# PORT BUFFERS AND DIODES
# Every other port has one buffer in the strip below its macro pin, or in an end strip for the
# stream. The macro abstract carries no antenna data, so a diode stands beside each macro input and
# beside each buffer that a macro output drives.
set macro_x0 [lindex [dict get $plan macros] 0]
set macro_x1 [expr {[lindex [dict get $plan macros] end] + [dict get $plan afu_w]}]
set end_w [dict get $plan end_w]
set ports 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  lassign [row_port_target $port] index pin
  if {$index eq "shared"} continue
  set net [$bterm getNet]
  set name [row_name $port]
  set macro_pin [lindex [$net getITerms] 0]
  if {[llength [$net getITerms]] != 1} { error "port $port reaches [llength [$net getITerms]] pins, expected its macro pin" }

  if {[string match wi_* $port]} {
    set y [row_centre_y $macro_pin]
    set buffered [row_buffer $net [list $macro_pin] $::env(AFU_ROW_PORT_CELL) ${name}_buffer [expr {$::row_core_x + $end_w / 3.0}] [row_around $y]]
    row_diode $buffered ${name}_antenna [expr {$macro_x0 - 1.0}] [row_around $y]
  } elseif {[string match eo_* $port]} {
    set y [row_centre_y $macro_pin]
    set driven [row_buffer_driver $net $macro_pin $::env(AFU_ROW_PORT_CELL) ${name}_buffer [expr {$macro_x1 + 2.0 * $end_w / 3.0}] [row_around $y]]
    row_diode $driven ${name}_antenna [expr {$macro_x1 + 1.0}] [row_around $y]
  } elseif {[$bterm getIoType] eq "INPUT"} {
    set x [row_centre_x $macro_pin]
    set buffered [row_buffer $net [list $macro_pin] $::env(AFU_ROW_PORT_CELL) ${name}_buffer $x $input_rows]
    row_diode $buffered ${name}_antenna $x $diode_rows
  } else {
    set x [row_centre_x $macro_pin]
    set driven [row_buffer_driver $net $macro_pin $::env(AFU_ROW_PORT_CELL) ${name}_buffer $x $output_rows]
    set buffer [$block findInst ${name}_buffer]
    set row_index [expr {round(([lindex [$buffer getLocation] 1] / double($dbu) - $::row_core_y) / $::row_h)}]
    row_diode $driven ${name}_antenna $x [list $row_index]
  }
  incr ports
}

# SUPPLY NETS
# The strip's cells and the tree nets are fixed from here on, and a fixed cell takes no global
# connection, so the supplies are joined first.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach object $::row_kept { $object setDoNotTouch 1 }

set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set strip_area [expr {([lindex [dict get $plan core] 2] - $::row_core_x) * [dict get $plan strip_h]}]
puts "STRIP $shared shared ports through trees, $ports ports with a buffer of their own"
puts "STRIP $cells cells of [format %.0f $cell_area] um2, [format %.1f [expr {100.0 * $cell_area / $strip_area}]]% of the south strip's area"

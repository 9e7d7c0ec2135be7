proc row_find_master {name} {
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster $name]
    if {$master ne "NULL"} { return $master }
  }
  error "master $name is not loaded"
}

proc row_site {} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} { return $site }
  }
  error "site $::env(PLACE_SITE) is not loaded"
}

# The outline follows from the macro's abstract and the strip settings alone, so the outline, pin, macro,
# strip and grid scripts agree. Returns a dict in microns: die and core boxes, the x of each macro's
# lower-left corner from west to east, the macro's y, width and height, the strip sizes, the
# TopMetal1 strap pitch, and the site and row sizes.
proc row_arrangement {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set afu [row_find_master $::env(AFU_ROW_MACRO)]
  set site [row_site]
  set site_w [expr {[$site getWidth] / double($dbu)}]
  set row_h [expr {[$site getHeight] / double($dbu)}]
  set afu_w [expr {[$afu getWidth] / double($dbu)}]
  set afu_h [expr {[$afu getHeight] / double($dbu)}]
  set count $::env(AFU_ROW_COUNT)

  set margin_x [expr {ceil($::env(AFU_ROW_MARGIN) / $site_w - 1e-6) * $site_w}]
  set margin_y [expr {ceil($::env(AFU_ROW_MARGIN) / $row_h - 1e-6) * $row_h}]
  set strip_h [expr {$::env(AFU_ROW_STRIP_ROWS) * $row_h}]

  # The end strips carry the only TopMetal1 straps that join the south strip's TopMetal2 straps to
  # those over the macros. The strap pitch is trimmed from its nominal value to a whole fraction of
  # the distance between the middles of the two end strips, so that a pair lands in each.
  set end_w [expr {ceil($::env(AFU_ROW_END_WIDTH) / $site_w - 1e-6) * $site_w}]
  set span [expr {$count * $afu_w + $end_w}]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set strap_pitch [expr {round($span / round($span / $::env(AFU_ROW_STRAP_PITCH)) * $dbu / $grid) * $grid / double($dbu)}]

  # The strip's top rail reaches half its width above the row, so the macros stand one Metal3 track
  # higher, clear of it. That keeps their stream pins on the track grid.
  set macro_x0 [expr {$margin_x + $end_w}]
  set macro_y [expr {$margin_y + $strip_h + $::env(AFU_ROW_STRIP_GAP)}]
  set die_w [expr {2 * ($margin_x + $end_w) + $count * $afu_w}]
  set die_h [expr {$macro_y + $afu_h}]
  set macros {}
  for {set k 0} {$k < $count} {incr k} {
    lappend macros [expr {$macro_x0 + $k * $afu_w}]
  }

  return [dict create die [list 0 0 $die_w $die_h] core [list $margin_x $margin_y [expr {$die_w - $margin_x}] $die_h] \
    macros $macros macro_y $macro_y afu_w $afu_w afu_h $afu_h end_w $end_w strip_h $strip_h \
    strap_pitch $strap_pitch site_w $site_w row_h $row_h]
}

# The macro instances from west to east, named u_afu0 onwards
proc row_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(AFU_ROW_MACRO)} { lappend found [list [$inst getName] $inst] }
  }
  set found [lsort -dictionary -index 0 $found]
  if {[llength $found] != $::env(AFU_ROW_COUNT)} {
    error "[llength $found] instances of $::env(AFU_ROW_MACRO), expected $::env(AFU_ROW_COUNT)"
  }
  set index 0
  foreach entry $found {
    if {[lindex $entry 0] ne "u_afu$index"} { error "instance [lindex $entry 0] where u_afu$index was expected" }
    incr index
  }
  return [lmap entry $found { lindex $entry 1 }]
}

# Layer and box in microns of a macro pin, relative to the macro's origin in R0
proc row_macro_pin {master name} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} { error "[$master getName] has no pin $name" }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      return [list [[$box getTechLayer] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  error "[$master getName] pin $name has no shape"
}

# Instance and macro pin name behind a row port: i2_res_data[3] is u_afu2's res_data[3], wi_* is
# u_afu0's and eo_* u_afu3's, and the shared ports go to every instance.
proc row_port_target {port} {
  set last [expr {$::env(AFU_ROW_COUNT) - 1}]
  if {[regexp {^i(\d+)_(.*)$} $port -> index pin]} { return [list $index $pin] }
  if {[string match wi_* $port]} { return [list 0 $port] }
  if {[string match eo_* $port]} { return [list $last $port] }
  return [list shared $port]
}

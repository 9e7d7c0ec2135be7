proc afu_find_master {name} {
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster $name]
    if {$master ne "NULL"} { return $master }
  }
  error "master $name is not loaded"
}

# The arrangement follows from the core outline alone, so the outline, macro, pin and check scripts
# agree. Returns a dict: arrangement, then for each SRAM role its master, orientation and lower-left corner,
# then the stream row y and the x range of the south pins, all in microns.
proc afu_arrangement {core_llx core_lly core_urx core_ury} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set bank [afu_find_master RM_IHPSG13_1P_512x64_c2_bm_bist]
  set small [afu_find_master RM_IHPSG13_1P_256x32_c2_bm_bist]
  set bank_w [expr {[$bank getWidth] / double($dbu)}]
  set bank_h [expr {[$bank getHeight] / double($dbu)}]
  set small_w [expr {[$small getWidth] / double($dbu)}]
  set small_h [expr {[$small getHeight] / double($dbu)}]
  set halo $::env(AFU_SRAM_HALO)
  set corridor $::env(AFU_CORRIDOR)
  set core_w [expr {$core_urx - $core_llx}]
  set core_h [expr {$core_ury - $core_lly}]
  set plan [dict create]

  if {$core_w >= 2 * $bank_w + $::env(AFU_BANK_GAP)} {
    # two banks a row, pins facing the middle band
    dict set plan arrangement rows
    dict set plan hist0 [list $bank R0 $core_llx [expr {$core_ury - $bank_h}]]
    dict set plan hist1 [list $bank R0 [expr {$core_urx - $bank_w}] [expr {$core_ury - $bank_h}]]
    dict set plan hist2 [list $bank MX $core_llx $core_lly]
    dict set plan hist3 [list $bank MX [expr {$core_urx - $bank_w}] $core_lly]
    set stream_y [expr {($core_lly + $core_ury) / 2.0}]
    set small_x [expr {$core_llx + ($core_w / 2.0 - $small_w) / 2.0}]
    dict set plan env [list $small R0 $small_x [expr {$stream_y + $corridor / 2.0}]]
    dict set plan ref [list $small MX $small_x [expr {$stream_y - $corridor / 2.0 - $small_h}]]
    dict set plan south [list [expr {$core_llx + $bank_w}] [expr {$core_urx - $bank_w}]]
  } else {
    # north-south strips at the west and east edges, pins facing the centre; the outer bank of
    # each side faces a channel that holds its interface registers
    dict set plan arrangement strips
    set channel [expr {2 * $halo + $corridor / 2.0}]
    set top [expr {$core_ury - $bank_w}]
    dict set plan hist0 [list $bank R90 $core_llx $top]
    dict set plan hist1 [list $bank R90 [expr {$core_llx + $bank_h + $channel}] $top]
    dict set plan hist3 [list $bank R270 [expr {$core_urx - $bank_h}] $top]
    dict set plan hist2 [list $bank R270 [expr {$core_urx - 2 * $bank_h - $channel}] $top]
    set middle_x [expr {($core_llx + $core_urx) / 2.0}]
    dict set plan env [list $small R0 [expr {$middle_x - $small_w - $halo}] [expr {$core_ury - $small_h}]]
    dict set plan ref [list $small R0 [expr {$middle_x + $halo}] [expr {$core_ury - $small_h}]]
    set stream_y [expr {($core_lly + $top - $halo) / 2.0}]
    dict set plan south [list [expr {$core_llx + 2 * $bank_h + $channel}] [expr {$core_urx - 2 * $bank_h - $channel}]]
  }
  dict set plan stream_y $stream_y
  return $plan
}

# SRAM instances by role, found by master and instance name
proc afu_srams {} {
  set patterns {hist0 {*bank0* *hist0*} hist1 {*bank1* *hist1*} hist2 {*bank2* *hist2*} hist3 {*bank3* *hist3*}
                env {*env*} ref {*ref*}}
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set matched {}
    dict for {role names} $patterns {
      foreach name $names {
        if {[string match $name [$inst getName]]} { lappend matched $role; break }
      }
    }
    if {[llength $matched] != 1} { error "SRAM [$inst getName] matches roles {$matched}, expected exactly one" }
    if {[dict exists $found $matched]} { error "two SRAMs for $matched: [[dict get $found $matched] getName] and [$inst getName]" }
    dict set found $matched $inst
  }
  dict for {role names} $patterns {
    if {![dict exists $found $role]} { error "no SRAM found for $role" }
  }
  return $found
}

source $::env(AFU_SCRIPTS)/arrangement.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set plan [afu_arrangement {*}[lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / double($dbu)} }]]
set srams [afu_srams]
set halo [expr {round($::env(AFU_SRAM_HALO) * $dbu)}]

# SRAM PLACEMENT
dict for {role inst} $srams {
  lassign [dict get $plan $role] master orient x y
  if {[$inst getMaster] ne $master} {
    error "[$inst getName] is a [[$inst getMaster] getName], but $role needs a [$master getName]"
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  puts "SRAM $role [$inst getName] $orient at [format %.3f $x] [format %.3f $y]"
}

# KEEP-OUTS
# A placement blockage of one halo around each SRAM, and routing blockages on Metal1 to Metal4 over
# it apart from the band along its pin edge, which holds the signal pins and the Metal4 supply pins
# that the Metal5 straps join.
set pin_band [expr {round(46.0 * $dbu)}]
dict for {role inst} $srams {
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  odb::dbBlockage_create $block [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]
  switch [$inst getOrient] {
    R0 { set y1 [expr {$y1 + $pin_band}] }
    MX { set y2 [expr {$y2 - $pin_band}] }
    R90 { set x2 [expr {$x2 - $pin_band}] }
    R270 { set x1 [expr {$x1 + $pin_band}] }
  }
  foreach layer {Metal1 Metal2 Metal3 Metal4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
  }
}

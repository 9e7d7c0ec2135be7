source $::env(AFU_SCRIPTS)/arrangement.tcl

# AREA BY QUERY
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_cells [dict create {*}$::env(AFU_SCAN_CELLS)]
set cell_area 0.0
set buffer_area 0.0
set scan_area 0.0
set sram_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {[string match sg13g2_buf_* [$master getName]]} {
    set buffer_area [expr {$buffer_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[dict exists $scan_cells [$master getName]]} {
    set twin [afu_find_master [dict get $scan_cells [$master getName]]]
    set scan_area [expr {$scan_area + [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) - $area}]
    incr flops
  }
}

# OUTLINE
# Synthesis buffers are removed at the floorplan and the flops become scan flops, so the core is sized
# for what stands at the end of the floorplan step.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_w [expr {[$site getWidth] / double($dbu)}]
set row_h [expr {[$site getHeight] / double($dbu)}]
set core_area [expr {($cell_area + $scan_area + $sram_area) / $::env(AFU_UTILIZATION)}]
set core_h [expr {ceil(sqrt($core_area / $::env(AFU_ASPECT_RATIO)) / $row_h) * $row_h}]
set core_w [expr {ceil($core_h * $::env(AFU_ASPECT_RATIO) / $site_w) * $site_w}]
set margin_x [expr {ceil($::env(AFU_CORE_MARGIN) / $site_w) * $site_w}]
set margin_y [expr {ceil($::env(AFU_CORE_MARGIN) / $row_h) * $row_h}]
set ::env(CORE_AREA) [lmap value [list $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]] { format %.3f $value }]
set ::env(DIE_AREA) [list 0 0 [format %.3f [expr {2 * $margin_x + $core_w}]] [format %.3f [expr {2 * $margin_y + $core_h}]]]

# FROZEN OUTLINE
# The outline is frozen with the RTL (Floorplan, RTL freeze in the specification). The computed one is
# printed beside it; the frozen one is used, so that a change of synthesis cannot move the die.
if {[info exists ::env(AFU_FROZEN_DIE)]} {
  puts "OUTLINE computed core $::env(CORE_AREA), die $::env(DIE_AREA)"
  set ::env(CORE_AREA) $::env(AFU_FROZEN_CORE)
  set ::env(DIE_AREA) $::env(AFU_FROZEN_DIE)
  lassign $::env(CORE_AREA) x0 y0 x1 y1
  set core_w [expr {$x1 - $x0}]
  set core_h [expr {$y1 - $y0}]
  puts "OUTLINE frozen core $::env(CORE_AREA), die $::env(DIE_AREA)"
}

set plan [afu_arrangement {*}$::env(CORE_AREA)]
set bank [afu_find_master RM_IHPSG13_1P_512x64_c2_bm_bist]
set width_rule [expr {2 * [$bank getWidth] / double($dbu) + $::env(AFU_BANK_GAP)}]
set cells_for_rows [expr {$width_rule * $width_rule / $::env(AFU_ASPECT_RATIO) * $::env(AFU_UTILIZATION) - $sram_area}]
puts "OUTLINE standard cells [format %.0f $cell_area] um2 without [format %.0f $buffer_area] um2 of synthesis buffers"
puts "OUTLINE scan flops $flops, adding [format %.0f $scan_area] um2"
puts "OUTLINE SRAMs [format %.0f $sram_area] um2"
puts "OUTLINE core ([format %.0f $cell_area] + [format %.0f $scan_area] + [format %.0f $sram_area]) / $::env(AFU_UTILIZATION) = [format %.0f $core_area] um2"
puts "OUTLINE core [format %.2f $core_w] x [format %.2f $core_h] um at aspect $::env(AFU_ASPECT_RATIO), die $::env(DIE_AREA)"
puts "OUTLINE width rule [format %.1f $width_rule] um, met from [format %.0f $cells_for_rows] um2 of cells with scan"
puts "OUTLINE arrangement [dict get $plan arrangement]"

source $::env(AFU_SCRIPTS)/hierarchy.tcl
read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set modules [afu_hierarchy $::env(RESULTS_DIR)/1_2_yosys.v $::env(DESIGN_NAME)]

# CELLS BY MODULE INSTANCE
# Two levels deep, each including what lies below. Buffers are counted apart, since the synthesis
# buffers are removed at the floorplan.
set totals [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { set kind sram } elseif {[string match sg13g2_buf_* [$master getName]]} { set kind buffers } else { set kind cells }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set flop [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}]
  set parts [lrange [split [string map {\\\[ \[ \\\] \]} [$inst getName]] /] 0 end-1]
  for {set depth 0} {$depth <= min(2, [llength $parts])} {incr depth} {
    set path [join [lrange $parts 0 [expr {$depth - 1}]] /]
    if {![dict exists $totals $path]} {
      dict set totals $path {cells 0 flops 0 buffers 0 sram 0 cells_area 0.0 buffers_area 0.0 sram_area 0.0}
    }
    dict with totals $path {
      incr $kind
      set ${kind}_area [expr {[set ${kind}_area] + $area}]
      incr flops $flop
    }
  }
}

set report [open $::env(AFU_CELL_REPORT) w]
puts $report [format "%-36s %-20s %8s %7s %12s %8s %11s" instance module cells flops "cell um2" buffers "buffer um2"]
foreach path [lsort [dict keys $totals]] {
  set module [expr {[dict exists $modules $path] ? [dict get $modules $path] : "-"}]
  regsub {^\$paramod(\$[0-9a-f]+)?\\([^\\]+).*$} $module {\2} module
  puts $report [format "%-36s %-20s %8d %7d %12.0f %8d %11.0f" [expr {$path eq "" ? "(top)" : $path}] $module \
    {*}[lmap field {cells flops cells_area buffers buffers_area} { dict get $totals $path $field }]]
}
close $report
puts [exec cat $::env(AFU_CELL_REPORT)]

# SCAN FLOPS
# The flops are swapped before the grid is built, because scan_replace fails on this kit once the
# grid exists. The chains are stitched after global placement.
scan_replace

set block [ord::get_db_block]
set scan_cells [dict create {*}$::env(AFU_SCAN_CELLS)]
set scan_masters [dict values $scan_cells]
set enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_cells $master]} {
    error "[$inst getName] is still a $master after scan_replace"
  }
  if {$master in $scan_masters} {
    [$inst findITerm SCE] connect $enable
    incr swapped
  }
}
puts "SCAN $swapped flops swapped to scan flops, shift enable from scan_en"

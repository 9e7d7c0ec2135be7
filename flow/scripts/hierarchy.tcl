# Instance paths and their modules from the synthesized netlist, since the database is flat.
proc afu_hierarchy {netlist_file top} {
  set netlist [open $netlist_file]
  set module ""
  set children [dict create]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*module\s+\\?(\S+?)\s*\(} $line -> module]} {
      dict set children $module {}
      continue
    }
    if {[regexp {^\s+\\?(\S+)\s+\\?(\S+)\s*\($} $line -> type name]} {
      dict lappend children $module [list $type $name]
    }
  }
  close $netlist

  set paths [dict create "" $top]
  set pending [list [list $top ""]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry type path
    foreach child [dict get $children $type] {
      lassign $child child_type child_name
      if {![dict exists $children $child_type]} continue
      set child_path [string trimleft "$path/$child_name" /]
      dict set paths $child_path $child_type
      lappend pending [list $child_type $child_path]
    }
  }
  return $paths
}

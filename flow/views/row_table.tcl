# RULE
# Every boundary must meet setup and hold flat, and on the views in functional mode. The views
# may be pessimistic by any amount but optimistic by at most 3% of the core clock period, so that
# no boundary can pass on the views while it fails flat by more than that. Paths under a bound that
# ignores clock latency form boundaries of their own, NAME (bounded): the views fold the macro's
# clock insertion into the check, which such a bound leaves out, so they read optimistic there by
# that insertion, and the flat figure alone judges them ("flat judges").
set period 8.333
set optimism [expr {0.03 * $period}]

lassign $argv folder
proc read_report {path} {
  if {![file exists $path]} {
    puts "FLAT ROW CHECK FAILED: $path is missing"
    exit 1
  }
  set file [open $path]
  set rows [dict create]
  foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] boundary check slack start end
    dict set rows [list $boundary $check] [list $slack $start $end]
  }
  close $file
  return $rows
}

# FUNCTIONAL MODE, FLAT AGAINST VIEWS
set failures 0
set lines {}
foreach corner {slow fast} {
  set flat [read_report $folder/row_flat_${corner}_func.tsv]
  set views [read_report $folder/row_views_${corner}_func.tsv]
  set reference_flat [lindex [dict get $flat {reference -}] 0]
  set reference_views [lindex [dict get $views {reference -}] 0]
  puts "$corner: port budgets count from clk at $reference_flat ns flat and $reference_views ns on the views"
  foreach key [lsort -unique [concat [dict keys $flat] [dict keys $views]]] {
    lassign $key boundary check
    if {$boundary eq "reference"} continue
    set status ok
    if {![dict exists $views $key]} {
      set status "ONLY FLAT"
      lassign [dict get $flat $key] flat_slack start end
      set views_slack -
      set difference -
    } elseif {![dict exists $flat $key]} {
      set status "ONLY VIEWS"
      lassign [dict get $views $key] views_slack start end
      set flat_slack -
      set difference -
    } else {
      lassign [dict get $flat $key] flat_slack start end
      set views_slack [lindex [dict get $views $key] 0]
      set difference [format %+.3f [expr {$views_slack - $flat_slack}]]
      if {$flat_slack < 0} {
        set status "FLAT MISS"
      } elseif {$views_slack < 0} {
        set status "VIEWS MISS"
      } elseif {$difference > $optimism && [string match "* (bounded)" $boundary]} {
        set status "flat judges"
      } elseif {$difference > $optimism} {
        set status "VIEWS OPTIMISTIC"
      }
    }
    if {$status ni {ok "flat judges"}} { incr failures }
    lappend lines [format "%-24s %-5s %-4s %8s %8s %8s  %-16s %s" $boundary $check $corner $flat_slack $views_slack $difference $status "$start -> $end"]
  }
}
puts [format "%-24s %-5s %-4s %8s %8s %8s  %-16s %s" boundary check corner flat views "views-flat" status "flat path"]
puts [join $lines \n]

# SCAN SHIFT, FLAT ONLY
# The views hold functional mode, so shift is timed flat alone.
puts ""
foreach corner {slow fast} {
  set flat [read_report $folder/row_flat_${corner}_shift.tsv]
  set worst [dict create]
  dict for {key row} $flat {
    lassign $key boundary check
    if {$boundary eq "reference"} continue
    set slack [lindex $row 0]
    if {$slack < 0} {
      incr failures
      puts [format "shift %-4s %-24s %-5s %8s  FLAT MISS  %s" $corner $boundary $check $slack [join [lrange $row 1 2] " -> "]]
    }
    if {![dict exists $worst $check] || $slack < [lindex [dict get $worst $check] 0]} { dict set worst $check [list $slack $boundary] }
  }
  dict for {check row} $worst {
    puts [format "shift %-4s worst %-5s %8s  (%s)" $corner $check {*}$row]
  }
}

if {$failures} {
  puts "FLAT ROW CHECK FAILED: $failures boundaries miss, or pass on the views by more than [format %.3f $optimism] ns beyond flat"
  exit 1
}
puts "FLAT ROW CHECK PASSED"

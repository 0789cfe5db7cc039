# per-clock slack at each corner and the worst paths
proc clock_slack {clock corner side} {
  set paths [find_timing_paths -path_group $clock -scenes $corner -path_delay $side \
               -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $paths { set tns [expr {$tns + [$path slack]}] }
  set worst [find_timing_paths -path_group $clock -scenes $corner -path_delay $side -group_path_count 1]
  if {![llength $worst]} { return [list - - 0] }
  set wns [sta::time_sta_ui [[lindex $worst 0] slack]]
  return [list [format %.1f $wns] [format %.1f [sta::time_sta_ui $tns]] [llength $paths]]
}

proc timing_report {stage} {
  global build_dir corners
  set file $build_dir/$stage.timing.rpt
  set out [open $file w]
  puts $out [format "%-10s %-6s %-6s %10s %12s %10s" clock corner check "WNS (ps)" "TNS (ps)" failing]
  foreach corner [dict keys $corners] {
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
      foreach {side label} {max setup min hold} {
        lassign [clock_slack $clock $corner $side] wns tns count
        puts $out [format "%-10s %-6s %-6s %10s %12s %10s" $clock $corner $label $wns $tns $count]
      }
    }
  }
  close $out
  foreach corner [dict keys $corners] {
    report_checks -scenes $corner -path_delay max -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $file
    report_checks -scenes $corner -path_delay min -group_path_count 3 -digits 1 >> $file
  }
  puts [exec head -20 $file]
}

# extraction as sign-off does it
# The technology layers carry no via resistance, so the kit's figures (platform setRC.tcl, in ohms here)
# are set on them, and the one extraction corner is defined. The SPEF is written and read back for each
# loaded corner, and every loaded net must be annotated.
proc signoff_parasitics {spef} {
  global platform_dir corners
  set tech [ord::get_db_tech]
  foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    set layer [$tech findLayer $via]
    if {$layer ne "NULL"} { $layer setResistance $ohms }
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_signoff_parasitics $spef
}

proc read_signoff_parasitics {spef} {
  global corners
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $spef
  }
  annotation_check
}

# Drivers of nets without loads (unread inputs, the tree's dummy loads) carry no parasitics and are
# left out. Any other unannotated driver stops the stage.
proc annotation_check {} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set unloaded 0
  set missing {}
  foreach line [lrange [split $report "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set slash [string last / $name]
    if {$slash < 0} {
      set net [[$block findBTerm $name] getNet]
    } else {
      set net [[[$block findInst [string range $name 0 [expr {$slash - 1}]]] findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    }
    if {$net eq "NULL"} {
      incr unloaded
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
    }
    if {$loads} { lappend missing $name } else { incr unloaded }
  }
  puts "annotation_check: [llength $missing] loaded nets without parasitics, $unloaded unloaded drivers left out"
  if {[llength $missing]} { error "annotation_check: no parasitics on [lrange $missing 0 9]" }
}

# usage: openroad -exit -no_init tests/scan/trace.tcl with LEVEL, NETLIST, TABLE, WORDS, REPORT and, for the top,
# LANE_LEF and LANE_TABLE set
set platform_dir /opt/orfs/flow/platforms/asap7
set level $::env(LEVEL)

# cells and netlist
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "icterine_soa"} {
  foreach ram {fakeram_256x128 fakeram7_256x256 fakeram7_128x64} {
    read_lef $platform_dir/lef/$ram.lef
  }
  read_lef $::env(LANE_LEF)
}
read_verilog $::env(NETLIST)
link_design $level
set block [ord::get_db_block]

# lane chains, as traced in the lane netlist
set lane_chains {}
if {$level eq "icterine_soa"} {
  set source [open $::env(LANE_TABLE)]
  foreach line [split [read $source] \n] {
    if {[llength $line] == 6} {
      lassign $line chain in out flops latches polarity
      dict set lane_chains $in [list $out $flops $latches $polarity]
    }
  }
  close $source
}

set errors {}
# names come back with their escapes, which are dropped for the reports
proc problem {text} {
  global errors
  set text [string map {\\ {}} $text]
  lappend errors $text
  puts "trace: $text"
}

proc kind {inst} {
  set master [[$inst getMaster] getName]
  switch -regexp -- $master {
    {^SDFH} { return flop }
    {^DLL} { return latch }
    {^DHL} { return high_latch }
    {^(BUF|HB)} { return buffer }
    {^(INV|CKINVDC)} { return inverter }
    {^ICG} { return gate }
    {^AO22x} { return mux }
    {^TIEHI} { return high }
    {^TIELO} { return low }
    {^soa_lane$} { return lane }
  }
  return other
}

# chain loads of a net
# Buffers and inverters are followed, so repair and clock-tree buffers on a chain are accepted. Every SI
# and latch D pin, lane scan input and output port reached is returned with the parity of its path.
proc chain_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parity
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $parity] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set kind [kind $inst]
      if {$kind eq "flop" && $pin eq "SI"} {
        lappend found [list flop $inst $parity]
      } elseif {($kind eq "latch" || $kind eq "high_latch") && $pin eq "D"} {
        lappend found [list $kind $inst $parity]
      } elseif {$kind eq "lane" && [string match scan_in* $pin]} {
        lappend found [list lane $iterm $parity]
      } elseif {($kind eq "buffer" || $kind eq "inverter") && $pin eq "A"} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$parity ^ ($kind eq "inverter")}]]
        }
      }
    }
  }
  return $found
}

# static value of a net in shift mode
proc shift_value {net} {
  set parity 0
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && [$bterm getName] in {test_mode scan_en}} { return [expr {!$parity}] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return x }
    set inst [$driver getInst]
    switch [kind $inst] {
      high { return [expr {!$parity}] }
      low { return $parity }
      buffer { }
      inverter { set parity [expr {!$parity}] }
      default { return x }
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return x }
  }
}

# shift clock of a net
# The clock is followed back through buffers, inverters, clock gates and the clock muxes, whose select is
# known in shift mode, to a port. Anything else (a divider flop, an undecided mux) is named instead.
proc clock_root {net} {
  global roots
  if {[dict exists $roots [$net getId]]} { return [dict get $roots [$net getId]] }
  set root "open"
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set root [$bterm getName] }
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set root "[[$inst getMaster] getName] [$inst getName]"
    switch [kind $inst] {
      buffer -
      inverter { set root [clock_root [[$inst findITerm A] getNet]] }
      gate { set root [clock_root [[$inst findITerm CLK] getNet]] }
      mux {
        set passing {}
        foreach {clock select} {A1 A2 A2 A1 B1 B2 B2 B1} {
          if {[shift_value [[$inst findITerm $select] getNet]] eq "1"} {
            lappend passing [clock_root [[$inst findITerm $clock] getNet]]
          }
        }
        if {[llength $passing] == 1} { set root [lindex $passing 0] }
      }
    }
  }
  dict set roots [$net getId] $root
  return $root
}
set roots {}

# scan enable fan-out
set enabled {}
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  dict set enabled [$net getId] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [kind $inst] eq "buffer"} { lappend queue [[$inst findITerm Y] getNet] }
  }
}

# chains
set chains [expr {$level eq "icterine_soa" ? 18 : 2}]
set on_chain {}
set table {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port "scan_in\[$chain\]"
  set net [[$block findBTerm $port] getNet]
  set flops 0
  set latches 0
  set polarity 0
  set end open
  set clocks {}
  set clock ""
  set last ""
  set previous_kind ""
  while {$net ne "NULL"} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      problem "chain $chain: [llength $loads] chain loads after [expr {$last eq {} ? $port : $last}]"
      break
    }
    lassign [lindex $loads 0] kind item parity
    set polarity [expr {$polarity ^ $parity}]
    if {$kind eq "port"} {
      set end $item
      break
    }
    if {$kind eq "lane"} {
      set lane [$item getInst]
      set pin [[$item getMTerm] getName]
      if {![dict exists $lane_chains $pin]} {
        problem "chain $chain: [$lane getName] has no chain from $pin"
        break
      }
      lassign [dict get $lane_chains $pin] out lane_flops lane_latches lane_polarity
      if {$out eq "open"} {
        problem "chain $chain: the lane chain from $pin is open"
        break
      }
      incr flops $lane_flops
      incr latches $lane_latches
      set polarity [expr {$polarity ^ $lane_polarity}]
      set root [clock_root [[$lane findITerm clk_core] getNet]]
      set last "[$lane getName]/$out"
      set net [[$lane findITerm $out] getNet]
    } else {
      set name [$item getName]
      if {[dict exists $on_chain $name]} {
        problem "chain $chain: loop at $name"
        break
      }
      dict set on_chain $name $chain
      if {$kind eq "high_latch"} { problem "chain $chain: $name is a high-transparent latch" }
      if {$kind eq "flop"} {
        incr flops
        set polarity [expr {!$polarity}]
        set net [[$item findITerm QN] getNet]
        if {![dict exists $enabled [[[$item findITerm SE] getNet] getId]]} { problem "chain $chain: SE of $name is not scan_en" }
      } else {
        incr latches
        set net [[$item findITerm Q] getNet]
      }
      set root [clock_root [[$item findITerm CLK] getNet]]
      set last $name
    }

    # a latch belongs to the clock that launches into it
    if {$root ne $clock} {
      if {$clock ne "" && $kind ne "latch" && $previous_kind ne "latch"} {
        problem "chain $chain: clock changes from $clock to $root at $last without a lockup latch"
      }
      if {$root ni $clocks} { lappend clocks $root }
      set clock $root
    }
    set previous_kind $kind
  }
  if {$end eq "open"} {
    problem "chain $chain: no output port after [expr {$last eq {} ? $port : $last}]"
  } elseif {$end ne "scan_out\[$chain\]"} {
    problem "chain $chain: ends on $end"
  }
  if {[string match -nocase *sync* $last]} { problem "chain $chain: ends on synchroniser flop $last" }
  lappend table [list $chain $port $end $flops $latches $polarity]
  puts [string map {\\ {}} "trace: chain $chain $port -> $end, $flops flops, $latches latches, [expr {$polarity ? {inverted} : {true}}], clocks [join $clocks {, }], last $last"]
}

# flops left out
set left 0
foreach inst [$block getInsts] {
  set kind [kind $inst]
  if {$kind eq "flop" && ![dict exists $on_chain [$inst getName]]} {
    if {$left < 10} { problem "[$inst getName] is on no chain" }
    incr left
  }
  if {$kind eq "gate" && ![dict exists $enabled [[[$inst findITerm SE] getNet] getId]]} {
    problem "SE of clock gate [$inst getName] is not scan_en"
  }
  if {$kind eq "lane"} {
    set net [[$inst findITerm scan_en] getNet]
    if {$net eq "NULL" || ![dict exists $enabled [$net getId]]} { problem "scan_en of [$inst getName] is not scan_en" }
    set net [[$inst findITerm test_mode] getNet]
    if {$net eq "NULL" || [shift_value $net] ne "1"} { problem "test_mode of [$inst getName] is not test_mode" }
  }
}
if {$left} { problem "$left scan flops are on no chain" }

# chain table, and a word per chain for the testbench: bit 31 reaches a scan output, bit 30 inverted,
# bits 23:0 flops
set output [open $::env(TABLE) w]
foreach row $table { puts $output $row }
close $output
set output [open $::env(WORDS) w]
foreach row $table {
  lassign $row chain in end flops latches polarity
  set traced [expr {$end ne "open"}]
  puts $output [format %08x [expr {($traced << 31) | ($polarity << 30) | $flops}]]
}
close $output
set output [open $::env(REPORT) w]
foreach line $errors { puts $output $line }
close $output
puts "trace: [llength $errors] problems"

# usage: openroad -exit -no_init tests/scan/break.tcl with NETLIST, BROKEN and POSITION set
set platform_dir /opt/orfs/flow/platforms/asap7

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_verilog $::env(NETLIST)
link_design soa_lane
set block [ord::get_db_block]

# flop at POSITION on a chain, through any buffers
proc chain_flop {chain position} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  for {set count 1} {1} {incr count} {
    set flop ""
    while {$flop eq ""} {
      set next ""
      foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} { set flop [$iterm getInst] }
        if {[string match BUF* $master] && $pin eq "A"} { set next [[[$iterm getInst] findITerm Y] getNet] }
      }
      if {$flop eq ""} {
        if {$next eq ""} { error "chain $chain ends before flop $position" }
        set net $next
      }
    }
    if {$count == $position} { return $flop }
    set net [[$flop findITerm QN] getNet]
  }
}

# swap the scan inputs of the two chains at one position
set position $::env(POSITION)
set first [chain_flop 0 $position]
set second [chain_flop 1 $position]
set first_si [$first findITerm SI]
set second_si [$second findITerm SI]
set first_net [$first_si getNet]
set second_net [$second_si getNet]
$first_si disconnect
$second_si disconnect
$first_si connect $second_net
$second_si connect $first_net
puts [string map {\\ {}} "break: SI of [$first getName] and [$second getName] swapped"]

write_verilog $::env(BROKEN)

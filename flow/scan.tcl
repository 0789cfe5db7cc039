# scan flops
# ASAP7 has no scan twin of DFFHQx4, so synthesis maps to DFFHQN and each is swapped for the SDFH of the
# same drive and threshold. Both have only QN and the same D to QN function, so chains invert.
proc scan_swap {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [$block findNet $scan_enable]
  if {$enable_net eq "NULL"} { error "scan_swap: no net $scan_enable" }
  set count 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} continue
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$master eq "NULL"} { error "scan_swap: no SDFHx${drive}_ASAP7_75t_$vt" }
    # the two masters differ in pins, so the flop is built anew under its own name
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable_net
    incr count
  }
  puts "scan_swap: $count flops swapped"
  return $count
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_scan"]
    $bterm connect $net
  }
  return $net
}

# chains by location
# Flops are ordered in a serpentine over horizontal bands. With one group they are cut into equal chains,
# with several each group is a chain. No chain ends on a synchroniser's first stage. Each chain output
# port is moved from its tie cell onto the last flop's QN net.
proc serpentine {flops {band 10.0}} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int([ord::dbu_to_microns $y] / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc scan_stitch {inputs outputs {groups {}}} {
  set block [ord::get_db_block]
  set chains [llength $inputs]
  if {![llength $groups]} {
    set ordered [serpentine [scan_flops]]
    set length [expr {([llength $ordered] + $chains - 1) / $chains}]
    for {set chain 0} {$chain < $chains} {incr chain} {
      lappend groups [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    }
  } else {
    set groups [lmap group $groups {serpentine $group}]
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lindex $groups $chain]
    set last [lindex $members end]
    if {[string match *sync* [$last getName]]} {
      set members [linsert [lrange $members 0 end-1] 0 $last]
    }
    set previous [port_net [lindex $inputs $chain]]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_qn"]
        [$inst findITerm QN] connect $previous
      }
    }
    set bterm [$block findBTerm [lindex $outputs $chain]]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
      $bterm disconnect
      if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        set tie [[lindex [$old getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
      }
    }
    $bterm connect $previous
    puts "scan_stitch: chain $chain has [llength $members] flops"
  }
}

# flops by clock
# Flops of the register block shift on pclk and the others on scan_clk, so each domain has a chain of its own.
proc flops_of_port_clock {port} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port] getNet]]
  set inside {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict set inside $inst 1
      } elseif {[regexp {^(ICG|BUF|INV|AO22)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
    }
  }
  set outside [lmap inst [scan_flops] {expr {[dict exists $inside $inst] ? [continue] : $inst}}]
  return [list [dict keys $inside] $outside]
}

# lane chains at the top
# The RTL ties the top's scan outputs low and leaves the lanes' scan outputs open, so each lane's two
# chain outputs are joined here to scan_out[2i] and scan_out[2i+1].
proc scan_lane_outputs {} {
  set block [ord::get_db_block]
  for {set lane 0} {$lane < 8} {incr lane} {
    set inst [$block findInst u_lane$lane]
    for {set chain 0} {$chain < 2} {incr chain} {
      set iterm [$inst findITerm "scan_out\[$chain\]"]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "u_lane${lane}_scan_out_$chain"]
        $iterm connect $net
      }
      set bterm [$block findBTerm "scan_out\[[expr {2 * $lane + $chain}]\]"]
      set old [$bterm getNet]
      if {$old ne "NULL"} {
        $bterm disconnect
        if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
          odb::dbInst_destroy [[lindex [$old getITerms] 0] getInst]
          odb::dbNet_destroy $old
        }
      }
      $bterm connect $net
    }
  }
}

# Detailed routing on a database that already holds wires
# The router can stop on a pin without an access point (DRT-1231) when it rips up a routed net, on a net
# that no edit touched, though every signal pin of the database holds a preferred access point. The
# post-route ECOs of the 3ba71ef route stopped so on the scan enables of u_boundary5 and u_boundary6
# registers, and the top's second route stage of 8f2e282 at its first iteration on
# u_boundary0/xbar_rdata[87]$_DFF_P_/SE. The pin is named only in the router's messages.

# the nets that reach the scan-enable pin of a register whose name matches the pattern
proc scan_enable_nets {pattern} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set iterm [$inst findITerm SE]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[lsearch -exact $nets [$iterm getNet]] < 0} { lappend nets [$iterm getNet] }
  }
  return $nets
}

# The router command with its arguments, run again after each stop on a pin without an access point
# with the wire of that pin's net removed, at most eight times and never twice on one pin.
proc route_with_access_retries {label command args} {
  set block [ord::get_db_block]
  set handled {}
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch { $command {*}$args } message]
    set output [utl::teeStringEnd]
    if {!$failed} return
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $output]
    set pin [lindex $pins end]
    if {$attempt >= 8 || ![string match *DRT-1231* $message] || $pin eq "" || [lsearch -exact $handled $pin] >= 0} {
      error $message
    }
    lappend handled $pin
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "$label: no instance for pin $pin" }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "$label: no net on pin $pin" }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts "$label: attempt $attempt stopped on $pin, wire of [[$iterm getNet] getName] removed"
  }
}

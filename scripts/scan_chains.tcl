proc fail {message} {
  puts "FAIL scan_chains: $message"
  exit 1
}

foreach name {SCAN_DB SCAN_NETLIST SCAN_CHAINS} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
if {![file readable $::env(SCAN_DB)]} { fail "cannot read $::env(SCAN_DB)" }
if {[catch {read_db $::env(SCAN_DB)} error]} { fail "read_db: $error" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no block in $::env(SCAN_DB)" }

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# INPUT PORT BEHIND A NET
# Through buffers, inverters and clock gates; returns the port and the number of inversions.
proc port_behind {net} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inversions] }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return [list "" $inversions] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list "" $inversions]
    }
  }
  return [list "" $inversions]
}

# CHAIN TRACE
# Each chain is walked back from its scan_out port: the test_mode gate, then flops through their
# SI pins, with any buffers and inverters that repair put between them, up to scan_in. Every
# SDFH inverts, since it has only QN.
set chains [open $::env(SCAN_CHAINS) w]
set total 0
for {set chain 0} {$chain < 16} {incr chain} {
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$output eq "NULL"} { fail "no port scan_out\[$chain\]" }
  set net [$output getNet]
  set inversions 0
  set length 0
  set clocks {}
  set gated 0
  set start ""
  for {set step 0} {$step < 100000} {incr step} {
    if {$net eq "NULL"} { fail "chain $chain: open net after $length flops" }
    set from_port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set from_port [$bterm getName] }
    }
    if {$from_port ne ""} {
      set start $from_port
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { fail "chain $chain: undriven net [$net getName] after $length flops" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr length
      incr inversions
      lassign [port_behind [[$inst findITerm CLK] getNet]] clock clock_inversions
      if {$clock eq ""} { fail "chain $chain: no clock port behind [$inst getName]" }
      dict set clocks $clock 1
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^INV} $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {[string match AND2* $master] && !$gated} {
      set gated 1
      set through ""
      foreach pin {A B} {
        if {[lindex [port_behind [[$inst findITerm $pin] getNet]] 0] eq "test_mode"} { set through [expr {$pin eq "A" ? "B" : "A"}] }
      }
      if {$through eq ""} { fail "chain $chain: output gate [$inst getName] is not on test_mode" }
      set net [[$inst findITerm $through] getNet]
    } else {
      fail "chain $chain: [$inst getName] ($master) in the chain after $length flops"
    }
  }
  if {$start ne "scan_in\[$chain\]"} { fail "chain $chain starts at '$start', not scan_in\[$chain\]" }
  if {!$gated} { fail "chain $chain: scan_out is not gated by test_mode" }
  if {$length == 0} { fail "chain $chain has no flops" }
  if {[dict size $clocks] != 1} { fail "chain $chain mixes clocks [dict keys $clocks]" }
  set clock [dict keys $clocks]
  puts $chains "$chain $clock $length [expr {$inversions % 2}]"
  puts [format "chain %2d: %5d flops on %-4s %s" $chain $length $clock [expr {$inversions % 2 ? "inverted" : "upright"}]]
  incr total $length
}
close $chains

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
puts "scan flops in chains: $total of $scan_flops"

write_verilog $::env(SCAN_NETLIST)

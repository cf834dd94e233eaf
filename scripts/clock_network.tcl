# CLOCK NETWORK OF A PORT
# Walks forward from the port through buffers, inverters and clock gates. Returns a dict with
#   nets:  net name -> {net kind}, kind leaf for a net that drives a register or macro clock pin
#          directly or lies behind a clock gate, trunk for the rest
#   sinks: {iterm inversions kind} for every flop, latch, clock gate and macro clock pin reached,
#          kind being register, gate or macro
proc clock_network {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { return -code error "no port $port" }
  set pending [list [list [$bterm getNet] 0 0]]
  set nets {}
  set sinks {}
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net gated inversions
    if {$net eq "NULL" || [dict exists $nets [$net getName]]} continue
    set drives_sink 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match -nocase *clk* $pin]} {
          lappend sinks [list $iterm $inversions macro]
          set drives_sink 1
        }
      } elseif {[string match ICG* $name]} {
        if {$pin eq "CLK"} {
          lappend sinks [list $iterm $inversions gate]
          lappend pending [list [[$inst findITerm GCLK] getNet] 1 $inversions]
        }
      } elseif {[$master isSequential]} {
        if {$pin eq "CLK"} {
          lappend sinks [list $iterm $inversions register]
          set drives_sink 1
        }
      } elseif {[regexp {^(BUF|HB)} $name]} {
        lappend pending [list [[$inst findITerm Y] getNet] $gated $inversions]
      } elseif {[regexp {^(INV|CKINV)} $name]} {
        lappend pending [list [[$inst findITerm Y] getNet] $gated [expr {$inversions + 1}]]
      }
    }
    dict set nets [$net getName] [list $net [expr {$gated || $drives_sink ? "leaf" : "trunk"}]]
  }
  return [dict create nets $nets sinks $sinks]
}

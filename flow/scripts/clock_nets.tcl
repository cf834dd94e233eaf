# CLOCK TRUNK NETS
# The trunk runs from a clock pin through the tree's buffers to the inputs of the leaf gates and
# leaf buffers. A net of the tree is a trunk net when none of its loads is a flop or macro clock
# pin, so the nets that the leaf gates and buffers drive are left out. The tree builder's dummy
# loads (clkload, a CKINV with its output open) count as tree cells.
proc trunk_nets {ports} {
  set block [ord::get_db_block]
  set trunk {}
  set pending [lmap port $ports {[$block findBTerm $port] getNet}]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    set next {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      } elseif {![string match {ICG*} [$master getName]]} {
        set leaf 1
      }
    }
    if {!$leaf} {
      lappend trunk $net
      lappend pending {*}$next
    }
  }
  return $trunk
}

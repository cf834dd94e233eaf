# PLACEMENT PADDING
# One site each side of every flop, clock gate and cell with five or more signal pins. The list
# is made again before each legalization, since the tree and repair add masters.
proc pad_masters {} {
  set padded {}
  foreach register [all_registers -cells] {
    dict set padded [get_property $register ref_name] 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [dict exists $padded [$master getName]]} continue
    set signals 0
    set clock_gate 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      incr signals
      if {[$mterm getName] eq "GCLK"} { set clock_gate 1 }
    }
    if {$signals >= 5 || $clock_gate} { dict set padded [$master getName] 1 }
  }
  set masters [lmap name [dict keys $padded] {
    set master [[ord::get_db] findMaster $name]
    if {[$master isBlock]} continue
    set name
  }]
  set_placement_padding -masters $masters -left 1 -right 1
  puts "placement padding on [llength $masters] masters"
}

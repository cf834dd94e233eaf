# INSTANCE MASTERS
# Writes one line per logic instance (name and master) for compare_masters.py.
read_db $::env(MASTERS_DB)
set out [open $::env(MASTERS_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  puts $out "[$inst getName]\t[$master getName]"
}
close $out

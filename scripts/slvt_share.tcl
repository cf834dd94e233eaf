proc fail {message} {
  puts "FAIL slvt_share: $message"
  exit 1
}

if {![info exists ::env(SLVT_DB)]} { fail "SLVT_DB is not set" }
if {![file readable $::env(SLVT_DB)]} { fail "cannot read $::env(SLVT_DB)" }
if {[catch {read_db $::env(SLVT_DB)} error]} { fail "read_db: $error" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no block in $::env(SLVT_DB)" }

# FLAVOURS
# Logic instances only: macros and the physical cells (taps, fillers, decaps) have no flavour
# that the limit is about.
set counts {L 0 SL 0 R 0}
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[$master isFiller] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour]} { fail "no threshold voltage in master $name" }
  dict incr counts $flavour
}
set total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
if {$total == 0} { fail "no logic instances in $::env(SLVT_DB)" }
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "logic instances %d: LVT %d, SLVT %d, RVT %d; physical cells %d not counted" $total \
  [dict get $counts L] [dict get $counts SL] [dict get $counts R] $physical]
if {$share > 25.0} {
  puts [format "FAIL slvt_share: %.2f%% of instances are SLVT, limit 25%%" $share]
  exit 1
}
puts [format "PASS slvt_share: %.2f%% of instances are SLVT, limit 25%%" $share]

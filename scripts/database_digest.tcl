# DATABASE DIGEST
# One line for each instance (master, place, orientation, status) and one for each net (a digest of
# its wire's shapes, router patches included, or of its special wires, with the shapes' count and a
# CRC-32 of their sorted list, and a CRC-32 of its pins), sorted by name, so that two databases
# compare line by line with diff.
if {![info exists ::env(DIGEST_DB)] || ![info exists ::env(DIGEST_OUT)]} {
  puts "FAIL database_digest: DIGEST_DB and DIGEST_OUT must be set"
  exit 2
}
source [file dirname [info script]]/../flow/scripts/trunk_hold.tcl
read_db $::env(DIGEST_DB)
set block [ord::get_db_block]

set lines {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  lappend lines [list inst [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    set boxes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          set name [expr {$via eq "NULL" ? [[$box getBlockVia] getName] : [$via getName]}]
        } else {
          set name [[$box getTechLayer] getName]
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set kind special
  } else {
    set boxes [wire_boxes $net]
    set kind wire
  }
  set digest [zlib crc32 [join [lsort $boxes] \n]]
  set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  set pin_digest [zlib crc32 [join $pins \n]]
  lappend lines [list net [$net getName] $kind [llength $boxes] $digest $pin_digest]
}
set file [open $::env(DIGEST_OUT) w]
foreach line [lsort $lines] { puts $file $line }
close $file
puts "database digest: [llength [$block getInsts]] instances and [llength [$block getNets]] nets of $::env(DIGEST_DB) in $::env(DIGEST_OUT)"

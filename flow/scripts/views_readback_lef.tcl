# Reads the abstract alone on the technology and lists what it holds.
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(VIEWS)/rfs.lef

set master ""
foreach library [[ord::get_db] getLibs] {
  set found [$library findMaster rfs]
  if {$found ne "NULL"} { set master $found }
}
if {$master eq ""} { error "no macro rfs in $::env(VIEWS)/rfs.lef" }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set out [open $::env(READBACK)/lef.txt w]
puts $out "size [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]"
puts $out "class [$master getType]"
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts $out [format "pin %s %s %s %s %.3f %.3f %.3f %.3f" [$mterm getName] [$mterm getIoType] [$mterm getSigType] \
        [[$box getTechLayer] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}
foreach box [$master getObstructions] {
  puts $out [format "obstruction %s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach name {M7} {
  set layer [[ord::get_db_tech] findLayer $name]
  puts $out [format "layer %s pitch %.3f width %.3f spacing %.3f" $name [expr {[$layer getPitch] / double($dbu)}] \
    [expr {[$layer getWidth] / double($dbu)}] [expr {[$layer getSpacing] / double($dbu)}]]
}
close $out

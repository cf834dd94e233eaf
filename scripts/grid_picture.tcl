# Supply wiring on M5 to M8 in a window of the final database, with the reserved bands and the
# macros outlined, written as SVG. GRID_DB, GRID_SVG and GRID_WINDOW (x0 y0 x1 y1 in um) are read
# from the environment.
read_db $::env(GRID_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(GRID_WINDOW) x0 y0 x1 y1
set scale 20.0
set width [expr {($x1 - $x0) * $scale}]
set height [expr {($y1 - $y0) * $scale}]
set colours {M5 #4a7fd0 M6 #e08a1e M7 #2aa05a M8 #c0392b}
set out [open $::env(GRID_SVG) w]
puts $out "<svg xmlns=\"http://www.w3.org/2000/svg\" width=\"$width\" height=\"$height\">"
puts $out "<rect width=\"$width\" height=\"$height\" fill=\"#ffffff\"/>"

proc rect {out box fill opacity} {
  global x0 y1 scale dbu
  lassign $box left bottom right top
  set x [expr {($left / double($dbu) - $x0) * $scale}]
  set y [expr {($y1 - $top / double($dbu)) * $scale}]
  set w [expr {($right - $left) / double($dbu) * $scale}]
  set h [expr {($top - $bottom) / double($dbu) * $scale}]
  puts $out [format "<rect x=\"%.1f\" y=\"%.1f\" width=\"%.1f\" height=\"%.1f\" fill=\"%s\" fill-opacity=\"%s\"/>" $x $y $w $h $fill $opacity]
}

# MACROS AND BANDS
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  rect $out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "#bbbbbb" 0.5
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M7"} continue
  rect $out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "#ff0000" 0.12
}

# SUPPLY SHAPES
foreach layer {M5 M6 M7 M8} {
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          set via [expr {[$shape getBlockVia] ne "NULL" ? [$shape getBlockVia] : [$shape getTechVia]}]
          if {[[$via getTopLayer] getName] ne $layer || $layer eq "M5"} continue
        } elseif {[[$shape getTechLayer] getName] ne $layer} {
          continue
        }
        if {[$shape xMax] < $x0 * $dbu || [$shape xMin] > $x1 * $dbu || [$shape yMax] < $y0 * $dbu || [$shape yMin] > $y1 * $dbu} continue
        rect $out [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] [dict get $colours $layer] 0.8
      }
    }
  }
}
puts $out "</svg>"
close $out
puts "grid picture: $::env(GRID_SVG)"

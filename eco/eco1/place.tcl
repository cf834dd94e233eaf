# PLACE THE NEW CELLS
# Fillers give way, every released cell is locked, and the new cells start where their released
# neighbours pull them: each goes to the mean position of the other pins of its nets, repeated until
# the positions settle, with nets of more than eight released pins left out since they run across
# the die. Detailed placement with the base's padding then puts them on legal sites.
source $::env(FLOW_DIR)/scripts/corners.tcl
read_db $::env(INPUT)
source $::env(FLOW_DIR)/scripts/padding.tcl
set block [ord::get_db_block]

remove_fillers

set new {}
set released {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend new $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend released $inst
  }
}
puts "eco1 place: [llength $new] new cells"

# START POSITIONS
# Cells with no pull start at the centre of the counters that the RTL already has (HIT_LINES).
set xs {}
set ys {}
foreach inst $released {
  if {[string match {u_csr/hit_count*} [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
if {![llength $xs]} { error "no HIT_LINES register found" }
set home_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set home_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

set position {}
foreach inst $new { dict set position [$inst getName] [list $home_x $home_y] }

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set fixed_pins {}
foreach inst $new {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $fixed_pins [$net getName]]} continue
    set points {}
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {[dict exists $position [$owner getName]]} continue
      lappend points [centre $owner]
    }
    dict set fixed_pins [$net getName] [expr {[llength $points] > 8 ? {} : $points}]
  }
}

for {set round 0} {$round < 60} {incr round} {
  foreach inst $new {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[llength [$net getITerms]] > 40} continue
      foreach point [dict get $fixed_pins [$net getName]] {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
        incr count
      }
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {$name eq [$inst getName] || ![dict exists $position $name]} continue
        lassign [dict get $position $name] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} { dict set position [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]] }
  }
}

# LEGALIZATION
foreach inst $released { $inst setPlacementStatus LOCKED }
foreach inst $new {
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
pad_masters
detailed_placement
foreach inst $released { $inst setPlacementStatus PLACED }
check_placement -verbose

set moved 0.0
foreach inst $new {
  lassign [dict get $position [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts [format "eco1 place: %d new cells legalized, largest step from the start position %.1f um" \
  [llength $new] [expr {$moved / [$block getDbUnitsPerMicron]}]]
write_db $::env(OUTPUT)

set failures 0
set lines {}

proc say {text} {
  lappend ::lines $text
  puts $text
}

proc finish {} {
  say ""
  say "trunk spacing: $::failures items failed"
  set file [open $::env(SPACING_REPORT) w]
  puts $file [join $::lines \n]
  close $file
  exit [expr {$::failures ? 1 : 0}]
}

proc unreadable {message} {
  say "FAIL unreadable: $message"
  incr ::failures
  finish
}

foreach name {SPACING_DB SPACING_REPORT} {
  if {![info exists ::env($name)]} {
    puts "FAIL unreadable: $name is not set"
    exit 2
  }
}

if {[catch {
  if {![file readable $::env(SPACING_DB)]} { unreadable "cannot read $::env(SPACING_DB)" }
  if {[catch {read_db $::env(SPACING_DB)} error]} { unreadable "read_db: $error" }
  set block [ord::get_db_block]
  if {$block eq "NULL"} { unreadable "no block in $::env(SPACING_DB)" }
  set dbu [$block getDbUnitsPerMicron]
  source [file join [file dirname [info script]] clock_network.tcl]

  # Allowance of the layer rules around each instance on a trunk net, and the clearance kept
  # between a trunk pin and a supply strap on M5 so that its via stack can rise straight to M6.
  set allowance [expr {round(0.5 * $dbu)}]
  set window [expr {round(0.3 * $dbu)}]
  set stack_clearance [expr {round(0.15 * $dbu)}]
  set row_height [[[lindex [$block getRows] 0] getBBox] dy]
  say "Trunk spacing of [$block getName]"
  say "Database: [file tail $::env(SPACING_DB)]"
  say "Pin windows of 0.3 um around each trunk pin, compared for pins of one net on different cells;"
  say "pin-access allowance 0.5 um around each trunk cell, counted for cells of one net and for cells of"
  say "different nets in one row or adjacent rows; M5 strap clearance 0.15 um beside each trunk pin"
  say ""

  # TRUNK CELLS
  set cells {}
  set nets_of {}
  set pins {}
  set trunk_count 0
  foreach port {clk pclk} {
    if {[catch {dict get [clock_network $port] nets} nets]} { unreadable $nets }
    dict for {name entry} $nets {
      lassign $entry net kind
      if {$kind ne "trunk"} continue
      incr trunk_count
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} { unreadable "[$inst getName] is not placed" }
        dict set cells [$inst getName] $inst
        dict lappend nets_of [$inst getName] $name
        lappend pins $iterm
      }
    }
  }
  if {$trunk_count == 0} { unreadable "no trunk nets (no tree built)" }
  say "Trunk nets: $trunk_count, trunk cells: [dict size $cells], trunk pins: [llength $pins]"

  # PAIRS
  # Two allowances touch when the cells' outlines are no more than twice the allowance apart in x
  # and in y. Cells are binned by 4 um squares, so only neighbouring bins are compared.
  set bin [expr {4 * $dbu}]
  set bins {}
  dict for {name inst} $cells {
    set box [$inst getBBox]
    dict lappend bins "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $name
  }
  set touching_same {}
  set touching_other {}
  set closest ""
  set closest_gap ""
  dict for {name inst} $cells {
    set box [$inst getBBox]
    set bx [expr {[$box xMin] / $bin}]
    set by [expr {[$box yMin] / $bin}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
        if {![dict exists $bins $key]} continue
        foreach other [dict get $bins $key] {
          if {[string compare $name $other] >= 0} continue
          set obox [[dict get $cells $other] getBBox]
          set gap_x [expr {max([$obox xMin] - [$box xMax], [$box xMin] - [$obox xMax], 0)}]
          set gap_y [expr {max([$obox yMin] - [$box yMax], [$box yMin] - [$obox yMax], 0)}]
          set shared [expr {[llength [lmap net [dict get $nets_of $name] {expr {$net in [dict get $nets_of $other] ? $net : [continue]}}]] > 0}]
          set touch [expr {$gap_x <= 2 * $allowance && $gap_y <= 2 * $allowance}]
          if {!$shared && abs([$obox yMin] - [$box yMin]) > $row_height} { set touch 0 }
          if {$shared} {
            set gap [expr {hypot($gap_x, $gap_y) / $dbu}]
            if {$closest_gap eq "" || $gap < $closest_gap} {
              set closest_gap $gap
              set closest "$name and $other"
            }
          }
          if {!$touch} continue
          set entry [format "%s and %s, %.3f um apart in x and %.3f um in y" $name $other [expr {$gap_x / double($dbu)}] [expr {$gap_y / double($dbu)}]]
          if {$shared} { lappend touching_same $entry } else { lappend touching_other $entry }
        }
      }
    }
  }
  if {$closest eq ""} {
    say "Closest trunk cells of one net: none within 4 um"
  } else {
    say [format "Closest trunk cells of one net: %s, %.3f um apart" $closest $closest_gap]
  }
  say "Touching allowances, cells of one net: [llength $touching_same]"
  foreach entry [lrange $touching_same 0 19] { say "  $entry" }
  if {[llength $touching_same] > 20} { say "  ... [expr {[llength $touching_same] - 20}] more" }
  say "Touching allowances, cells of different nets in one row or adjacent rows: [llength $touching_other]"
  foreach entry [lrange $touching_other 0 19] { say "  $entry" }
  if {[llength $touching_other] > 20} { say "  ... [expr {[llength $touching_other] - 20}] more" }
  say ""

  # PIN WINDOWS
  # The trunk pass opens M2 to M5 only in these windows, so two pins of one net whose windows meet
  # can be joined below M6.
  set meeting {}
  set by_net {}
  foreach iterm $pins { dict lappend by_net [[$iterm getNet] getName] $iterm }
  dict for {net_name members} $by_net {
    for {set i 0} {$i < [llength $members]} {incr i} {
      set a [[lindex $members $i] getBBox]
      for {set j [expr {$i + 1}]} {$j < [llength $members]} {incr j} {
        if {[[lindex $members $i] getInst] eq [[lindex $members $j] getInst]} continue
        set b [[lindex $members $j] getBBox]
        if {[$a xMin] - $window < [$b xMax] + $window && [$b xMin] - $window < [$a xMax] + $window &&
            [$a yMin] - $window < [$b yMax] + $window && [$b yMin] - $window < [$a yMax] + $window} {
          lappend meeting "[[[lindex $members $i] getInst] getName] and [[[lindex $members $j] getInst] getName] on $net_name"
        }
      }
    }
  }
  say "Meeting pin windows, pins of one net: [llength $meeting]"
  foreach entry [lrange $meeting 0 19] { say "  $entry" }
  if {[llength $meeting] > 20} { say "  ... [expr {[llength $meeting] - 20}] more" }
  if {[llength $meeting]} {
    say "FAIL pin_windows: [llength $meeting] pairs of pins of one net have meeting windows"
    incr failures
  } else {
    say "PASS pin_windows: no two pins of one net on different cells have meeting windows"
  }
  say ""

  # STACK COLUMNS
  set m5 [[ord::get_db_tech] findLayer M5]
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m5} { lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      }
    }
  }
  if {![llength $straps]} { unreadable "no M5 supply straps" }
  set covered {}
  foreach iterm $pins {
    set box [$iterm getBBox]
    foreach strap $straps {
      lassign $strap x1 y1 x2 y2
      if {[$box yMax] <= $y1 || [$box yMin] >= $y2} continue
      if {[$box xMax] + $stack_clearance <= $x1 || [$box xMin] - $stack_clearance >= $x2} continue
      lappend covered "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      break
    }
  }
  say "M5 straps: [llength $straps]; trunk pins within 0.15 um of one: [llength $covered]"
  foreach entry [lrange $covered 0 19] { say "  $entry" }
  if {[llength $covered] > 20} { say "  ... [expr {[llength $covered] - 20}] more" }
  if {[llength $covered]} {
    say "FAIL stack_columns: [llength $covered] trunk pins under or beside an M5 strap"
    incr failures
  } else {
    say "PASS stack_columns: every trunk pin has M5 clear above it"
  }
} error]} {
  unreadable $error
}

finish

set failures 0
set lines {}

proc say {text} {
  lappend ::lines $text
  puts $text
}

proc verdict {ok item detail} {
  if {$ok} {
    say "PASS $item: $detail"
  } else {
    say "FAIL $item: $detail"
    incr ::failures
  }
}

proc finish {} {
  say ""
  say "spare check: $::failures items failed"
  if {[catch {
    set file [open $::env(SPARE_REPORT) w]
    puts $file [join $::lines \n]
    close $file
  } error]} {
    puts "FAIL report: cannot write $::env(SPARE_REPORT): $error"
    exit 1
  }
  exit [expr {$::failures ? 1 : 0}]
}

proc unreadable {message} {
  say "FAIL unreadable: $message"
  incr ::failures
  finish
}

# A failed item lists its first 20 entries below it.
proc listing {entries} {
  foreach entry [lrange $entries 0 19] { say "  $entry" }
  if {[llength $entries] > 20} { say "  ... [expr {[llength $entries] - 20}] more" }
}

proc judge {item problems total noun good bad} {
  if {!$total} {
    verdict 0 $item "no $noun to check"
  } elseif {![llength $problems]} {
    verdict 1 $item "$total $noun $good"
  } else {
    verdict 0 $item "[llength $problems] of $total $noun $bad"
    listing $problems
  }
}

proc count {number noun} {
  return "$number $noun[expr {$number == 1 ? "" : "s"}]"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
  }
  return ""
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

# CLOCK AND SCAN TRACES
# Back from a clock pin through buffers, inverters and clock gates to the port. Returns
# {port gates inversions stop}, stop naming the driver that ended the walk short of a port.
proc clock_trace {iterm} {
  set net [$iterm getNet]
  set gates 0
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return [list "" $gates $inversions "no net"] }
    set port [input_port $net]
    if {$port ne ""} { return [list $port $gates $inversions ""] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return [list "" $gates $inversions "no driver on [$net getName]"] }
    set inst [$driver getInst]
    set master [master_of $driver]
    if {[string match ICG* $master]} {
      incr gates
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "" $gates $inversions "[$inst getName] ($master)"]
    }
  }
  return [list "" $gates $inversions "more than 64 levels"]
}

# Back from a pin through buffers only. Returns {port stop}: the input port reached, or "" and the
# driver iterm that ended the walk (NULL when the net or its driver is missing).
proc buffer_trace {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set port [input_port $net]
    if {$port ne ""} { return [list $port NULL] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    if {![regexp {^(BUF|HB)} [master_of $driver]]} { return [list "" $driver] }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list "" NULL]
}

# Forward from a scan output through buffers to the next link of a chain: a scan flop's SI, a
# chain's tail gate or a scan_out port.
proc feeds_chain {iterm} {
  set pending [list [$iterm getNet]]
  set seen {}
  while {[llength $pending] && [llength $seen] < 64} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { return 1 }
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set master [master_of $load]
      set pin [[$load getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} { return 1 }
      if {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} { return 1 }
      if {[regexp {^(BUF|HB)} $master]} { lappend pending [[$inst findITerm Y] getNet] }
    }
  }
  return 0
}

if {[catch {
  # INPUTS
  if {![info exists ::env(SPARE_REPORT)]} {
    puts "FAIL unreadable: SPARE_REPORT is not set"
    exit 2
  }
  foreach name {SPARE_DB FLOW_HOME FLOW_DIR} {
    if {![info exists ::env($name)]} { unreadable "$name is not set" }
  }
  if {![file readable $::env(SPARE_DB)]} { unreadable "cannot read $::env(SPARE_DB)" }
  if {[catch {source $::env(FLOW_DIR)/scripts/load.tcl} error]} { unreadable "libraries: $error" }
  if {[catch {read_db $::env(SPARE_DB)} error]} { unreadable "read_db: $error" }
  set block [ord::get_db_block]
  if {$block eq "NULL"} { unreadable "no block in $::env(SPARE_DB)" }
  if {[catch {source $::env(FLOW_DIR)/scripts/spare_plan.tcl} error]} { unreadable "spare plan: $error" }
  set dbu [$block getDbUnitsPerMicron]

  say "Spare check of [$block getName]"
  # Named from the build folder, so that a committed report holds no path of the build machine.
  set database [file normalize $::env(SPARE_DB)]
  set build [string last /build/ $database]
  say "Database: [expr {$build >= 0 ? [string range $database [expr {$build + 7}] end] : [file tail $database]}]"
  say ""

  # PLAN
  # The plan is worked out again from the core, rows, macros and taps of this database, which no
  # stage after the floorplan changes.
  if {[catch {spare::plan} groups]} { unreadable "spare plan: $groups" }
  if {![llength $groups]} { unreadable "the spare plan has no groups" }
  set mix [spare::group_mix]
  set ties_of [dict create]
  foreach entry $mix { dict set ties_of [lindex $entry 0] [lindex $entry 2] }
  set planned_cells 0
  foreach group $groups { incr planned_cells [llength [lindex $group 4]] }
  say "SPARE GROUPS"
  say [format "%d groups (%d at channel mouths, %d on the grid), %d cells" [llength $groups] \
    [llength [lsearch -all -index 1 $groups mouth]] [llength [lsearch -all -index 1 $groups grid]] $planned_cells]
  say "Group  Kind   Centre x (um)  Centre y (um)  Cells present"

  # PLACEMENT
  # Flops may have been resized by timing repair; every other spare keeps its planned master.
  set planned [dict create]
  set present {}
  set complete {}
  set misplaced {}
  set missing {}
  foreach group $groups {
    lassign $group index kind x y cells
    set found 0
    set in_place 1
    foreach cell $cells {
      lassign $cell name master_name cell_x cell_y orient
      set slot [string range $name [string length [format spare_g%02d_ $index]] end]
      dict set planned $name 1
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend missing $name
        set in_place 0
        continue
      }
      incr found
      lappend present [list $inst $index $slot $master_name]
      set actual [[$inst getMaster] getName]
      set wrong {}
      if {[string match SDFH* $master_name] ? ![string match SDFH* $actual] : $actual ne $master_name} {
        lappend wrong "master $actual"
      }
      lassign [$inst getLocation] inst_x inst_y
      if {$inst_x != $cell_x || $inst_y != $cell_y} {
        lappend wrong [format "at (%.3f, %.3f) not (%.3f, %.3f)" [expr {$inst_x / double($dbu)}] \
          [expr {$inst_y / double($dbu)}] [expr {$cell_x / double($dbu)}] [expr {$cell_y / double($dbu)}]]
      }
      if {[$inst getOrient] ne $orient} { lappend wrong "[$inst getOrient] not $orient" }
      if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} { lappend wrong [$inst getPlacementStatus] }
      if {[llength $wrong]} {
        lappend misplaced "$name [join $wrong {, }]"
        set in_place 0
      }
    }
    if {$in_place} { lappend complete $group }
    say [format "%5d  %-5s  %13.3f  %13.3f  %d of %d" $index $kind $x $y $found [llength $cells]]
  }
  set extra {}
  foreach inst [$block getInsts] {
    if {[spare::is_spare $inst] && ![dict exists $planned [$inst getName]]} { lappend extra [$inst getName] }
  }
  say ""
  set counts {}
  if {[llength $missing]} { lappend counts "[llength $missing] missing" }
  if {[llength $misplaced]} { lappend counts "[llength $misplaced] out of place" }
  if {[llength $extra]} { lappend counts "[count [llength $extra] {spare instance}] not in the plan" }
  if {[llength $counts]} {
    verdict 0 placement "of $planned_cells planned cells, [join $counts {, }]"
    listing [concat [lmap name $missing {list $name missing}] $misplaced [lmap name $extra {list $name not in the plan}]]
  } else {
    verdict 1 placement "$planned_cells cells in [llength $groups] groups at their planned places, masters and orientations, all FIRM or fixed"
  }

  # SUPPLY
  foreach name {VDD VSS} {
    if {[$block findNet $name] eq "NULL"} { unreadable "no net $name" }
  }
  set unpowered {}
  foreach entry $present {
    set inst [lindex $entry 0]
    foreach pin {VDD VSS} {
      set iterm [$inst findITerm $pin]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      if {$net eq "NULL"} {
        lappend unpowered "[$inst getName]/$pin open"
      } elseif {[$net getName] ne $pin} {
        lappend unpowered "[$inst getName]/$pin on [$net getName]"
      }
    }
  }
  judge supply $unpowered [expr {2 * [llength $present]}] "spare supply pins" "on VDD and VSS" "off their net"

  # TIES, OUTPUTS AND DONT_TOUCH
  # Each input must sit on the net that the group's own tie cell of the planned kind drives, and
  # that net must have no other driver.
  set tie_nets [dict create]
  set tie_problems {}
  set untied {}
  set inputs 0
  set outputs 0
  set driven {}
  set touchable {}
  set guarded 0
  foreach entry $present {
    lassign $entry inst index slot master_name
    set tie [dict get $ties_of $slot]
    if {[string match SDFH* $master_name]} continue
    incr guarded
    if {![$inst isDoNotTouch]} { lappend touchable [$inst getName] }
    if {$tie ne ""} continue
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output $iterm }
    }
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    set loads 0
    set drivers 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
        if {[$iterm isOutputSignal]} { incr drivers }
      }
      incr drivers [llength [$net getBTerms]]
      incr guarded
      if {![$net isDoNotTouch]} { lappend touchable [$net getName] }
    }
    if {$net eq "NULL" || $loads == 0 || $drivers != 1} {
      lappend tie_problems "[$inst getName] [expr {$net eq "NULL" ? "open" : "with [count $loads load] and [count $drivers driver]"}]"
    }
    dict set tie_nets "$index $slot" $net
  }
  foreach entry $present {
    lassign $entry inst index slot master_name
    set tie [dict get $ties_of $slot]
    if {$tie eq ""} continue
    set tie_net [expr {[dict exists $tie_nets "$index $tie"] ? [dict get $tie_nets "$index $tie"] : "NULL"}]
    set flop [string match SDFH* $master_name]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$flop ? $pin ne "D" : ![$iterm isInputSignal]} continue
      incr inputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend untied "[$inst getName]/$pin open"
      } elseif {$tie_net eq "NULL" || [$net getName] ne [$tie_net getName]} {
        lappend untied "[$inst getName]/$pin on [$net getName]"
      }
    }
    if {$flop} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend driven "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
      }
    }
  }
  judge ties $untied $inputs "spare gate inputs and flop D pins" "on their group's tie nets" "not on their group's tie net"
  judge tie_loads $tie_problems [dict size $tie_nets] "tie cells" "each the one driver of a net with loads" \
    "without a loaded net of their own"
  judge open_outputs $driven $outputs "spare gate outputs" "open" "driving a net"
  judge dont_touch $touchable $guarded "spare gates, tie cells and tie nets" "dont_touch" "not dont_touch"

  # SPARE FLOPS
  # Free for the tree builder (not dont_touch), clocked from clk on the ungated tree, SE from
  # scan_en through buffers, and linked into a scan chain on both sides.
  set flops 0
  set flop_problems {}
  foreach entry $present {
    lassign $entry inst index slot master_name
    if {![string match SDFH* $master_name]} continue
    incr flops
    set name [$inst getName]
    set wrong {}
    if {[$inst isDoNotTouch]} { lappend wrong "dont_touch" }
    lassign [clock_trace [$inst findITerm CLK]] port gates inversions stop
    if {$port ne "clk"} {
      lappend wrong [expr {$port ne "" ? "CLK from $port" : "CLK traced to $stop"}]
    } elseif {$gates} {
      lappend wrong [expr {$gates == 1 ? "CLK behind a clock gate" : "CLK behind $gates clock gates"}]
    } elseif {$inversions % 2} {
      lappend wrong "CLK through $inversions inverters"
    }
    lassign [buffer_trace [$inst findITerm SE]] port stop
    if {$port ne "scan_en"} {
      lappend wrong [expr {$port ne "" ? "SE from $port" :
        ($stop eq "NULL" ? "SE undriven" : "SE from [[$stop getInst] getName]")}]
    }
    lassign [buffer_trace [$inst findITerm SI]] port stop
    if {$port ne "" ? ![string match scan_in* $port] :
        ($stop eq "NULL" || ![string match SDFH* [master_of $stop]] || [[$stop getMTerm] getName] ne "QN")} {
      lappend wrong [expr {$port ne "" ? "SI from $port" :
        ($stop eq "NULL" ? "SI undriven" : "SI from [[$stop getInst] getName]")}]
    }
    if {![feeds_chain [$inst findITerm QN]]} { lappend wrong "QN feeds no scan input" }
    if {[llength $wrong]} { lappend flop_problems "$name [join $wrong {, }]" }
  }
  judge spare_flops $flop_problems $flops "spare flops" "free, on the ungated clk tree, on scan_en and in a scan chain" \
    "failing"
  say ""

  # REACH
  # Measured to the groups that stand complete at their planned places.
  say "REACH"
  set registers 0
  foreach register [all_registers -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && ![spare::is_spare $inst]} { incr registers }
  }
  say "Registers: $registers, complete groups: [llength $complete] of [llength $groups]"
  if {!$registers} {
    verdict 0 reach_outside "no registers found"
    verdict 0 reach_inside "no registers found"
  } elseif {![llength $complete]} {
    verdict 0 reach_outside "no complete spare group in the database"
    verdict 0 reach_inside "no complete spare group in the database"
  } else {
    lassign [spare::reach $complete] outside outside_register inside inside_register inside_bound
    if {$outside_register eq ""} {
      verdict 0 reach_outside "no register found outside the bank channels"
    } else {
      verdict [expr {$outside <= $spare::reach_um}] reach_outside [format "%.2f um from %s to its nearest group, bound %.2f um" \
        $outside $outside_register $spare::reach_um]
    }
    if {$inside_register eq ""} {
      verdict 0 reach_inside "no register found inside the bank channels"
    } else {
      verdict [expr {$inside <= $inside_bound}] reach_inside [format "%.2f um from %s to its nearest group, bound %.2f um" \
        $inside $inside_register $inside_bound]
    }
  }
} error]} {
  unreadable $error
}

finish

set script_folder [file dirname [file normalize [info script]]]
set lines {}

proc say {text} {
  lappend ::lines $text
  puts $text
}

proc finish {failed} {
  set file [open $::env(CLOCK_REPORT) w]
  puts $file [join $::lines \n]
  close $file
  exit [expr {$failed ? 1 : 0}]
}

proc fail {message} {
  say "FAIL clock_report: $message"
  finish 1
}

foreach name {CLOCK_DB CLOCK_CORNER CLOCK_SDC CLOCK_REPORT} {
  if {![info exists ::env($name)]} {
    puts "FAIL clock_report: $name is not set"
    exit 2
  }
}

if {[catch {
  set corner $::env(CLOCK_CORNER)
  set mode [file rootname [file tail $::env(CLOCK_SDC)]]
  if {$corner ni {SS FF}} { error "corner $corner is neither SS nor FF" }
  foreach path [list $::env(CLOCK_DB) $::env(CLOCK_SDC)] {
    if {![file readable $path]} { error "cannot read $path" }
  }

  # LIBRARIES
  # The standard cells at the corner; the SRAMs have one typical view for every corner.
  set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/fakeram_32x46.lef
  read_lef $platform/lef/fakeram_256x64.lef
  source $platform/liberty_suppressions.tcl
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]
      if {[llength $found] != 1} { error "no single $group $vt $corner library" }
      read_liberty [lindex $found 0]
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_32x46.lib
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib

  # DESIGN AND MODE
  read_db $::env(CLOCK_DB)
  set block [ord::get_db_block]
  if {$block eq "NULL"} { error "no block in $::env(CLOCK_DB)" }
  set ::clock_tree_built 1
  read_sdc $::env(CLOCK_SDC)
  source $platform/setRC.tcl

  # PARASITICS
  # Signoff's extraction of the corner where given, else the platform's extraction rules on a
  # routed database, else estimates from placement.
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    if {![file readable $::env(CLOCK_SPEF)]} { error "cannot read $::env(CLOCK_SPEF)" }
    read_spef $::env(CLOCK_SPEF)
    set parasitics "read from $::env(CLOCK_SPEF)"
  } elseif {$routed} {
    # Timing sees what extract_parasitics finds only once it is read back as SPEF. Without that,
    # the clock wires of the second full pass read no delay (insertion 197.0 ps at SS, not 298.5).
    define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file rootname $::env(CLOCK_REPORT)].spef
    write_spef $spef
    read_spef $spef
    set parasitics "extracted from the routed wires with the platform's rules, read back from $spef"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement (not routed)"
  }

  # Timing is brought up to date here: reading arrivals from a graph not yet built crashes.
  report_worst_slack -max

  # A routed design is timed only with every driver annotated that has a load. Drivers of nets
  # without one (dummy loads of the tree, unread inputs) have no wire to annotate.
  if {$routed} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [split [sta::redirect_string_end] \n]
    set start [lsearch -regexp $annotation {^Found \d+ unannotated drivers}]
    if {$start < 0} { error "no count of unannotated drivers in the annotation report" }
    regexp {^Found (\d+)} [lindex $annotation $start] -> count
    set names [lrange $annotation [expr {$start + 1}] [expr {$start + $count}]]
    set loaded 0
    foreach name $names {
      set name [string trim $name]
      set term [$block findITerm $name]
      if {$term ne "NULL"} {
        set net [$term getNet]
      } elseif {[set port [$block findBTerm $name]] ne "NULL"} {
        set net [$port getNet]
      } else {
        error "unannotated driver $name is neither a pin nor a port"
      }
      if {$net eq "NULL"} continue
      set loads 0
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$loads > 0} {
        incr loaded
        puts "unannotated driver with loads: $name"
      }
    }
    if {$loaded > 0} { error "$loaded drivers with loads have no parasitics" }
  }
  say "Clock report of [$block getName], corner $corner, mode $mode"
  say "Database: [file normalize $::env(CLOCK_DB)]"
  say "Constraints: [file normalize $::env(CLOCK_SDC)]"
  say "Parasitics: $parasitics"
  say ""
} error]} {
  fail $error
}

# SINKS OF CLK
# Insertion delay is the late arrival at each sink of the edge launched by a rising clk at the
# port, derates included; skew is the spread of those arrivals over the flop and SRAM clock pins.
source $script_folder/clock_network.tcl
if {[catch {clock_network clk} network]} { fail $network }
set trunks 0
dict for {name entry} [dict get $network nets] {
  if {[lindex $entry 1] eq "trunk"} { incr trunks }
}
if {$trunks == 0} { fail "clk drives its sinks without a tree (no clock tree built)" }

set counts {register 0 gate 0 macro 0}
set arrivals {}
foreach sink [dict get $network sinks] {
  lassign $sink iterm inversions kind
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { fail "no timing pin $name" }
  set edge [expr {$inversions % 2 ? "fall" : "rise"}]
  set arrival [get_property $pin arrival_max_$edge]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} { fail "no clk arrival at $name ($arrival)" }
  dict incr counts $kind
  lappend arrivals [list $arrival $name $kind]
}
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr macros }
}
if {[dict get $counts macro] != $macros} { fail "[dict get $counts macro] macro clock pins on clk, for $macros macros" }
# Skew and insertion are taken over the flop, latch and SRAM clock pins, where data is launched
# and captured. A clock gate's clock pin is a node of the tree ahead of its flops, so its arrival
# is listed below but takes no part in either figure.
set all_arrivals $arrivals
set arrivals [lsort -real -index 0 [lmap entry $arrivals {expr {[lindex $entry 2] ne "gate" ? $entry : [continue]}}]]
if {[llength $arrivals] == 0} { fail "no flop or macro clock pin on clk" }
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]
say [format "clk sinks: %d flops and latches, %d clock gates, %d macro clock pins, %d trunk nets" \
  [dict get $counts register] [dict get $counts gate] [dict get $counts macro] $trunks]
say [format "insertion delay: %.1f ps at most (%s), %.1f ps at least (%s)" $latest $latest_pin $earliest $earliest_pin]
foreach kind {register gate macro} {
  set times [lmap entry $all_arrivals {expr {[lindex $entry 2] eq $kind ? [lindex $entry 0] : [continue]}}]
  if {[llength $times]} {
    say [format "  %-8s %.1f to %.1f ps" $kind [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}
say [format "skew: %.1f ps" $skew]
set failed 0
if {$latest > 350.0} {
  say [format "FAIL insertion_delay: %.1f ps, limit 350 ps" $latest]
  set failed 1
} else {
  say [format "PASS insertion_delay: %.1f ps, limit 350 ps" $latest]
}
if {$skew > 80.0} {
  say [format "FAIL skew: %.1f ps, limit 80 ps" $skew]
  set failed 1
} else {
  say [format "PASS skew: %.1f ps, limit 80 ps" $skew]
}

# CLOCK-PATH SLEW
# Only where the constraints set set_max_transition -clock_path: then every pin on the clk
# network is read, buffers, gates and sinks alike.
set sdc [open $::env(CLOCK_SDC)]
set text [read $sdc]
close $sdc
set limit ""
foreach line [split $text \n] {
  if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
    if {![regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)} $line -> limit]} { fail "unparsed line: $line" }
  }
}
if {$limit eq ""} {
  say "clock-path slew: the constraints set no set_max_transition -clock_path, so it is not checked"
} else {
  set over {}
  set worst 0.0
  set pins 0
  dict for {name entry} [dict get $network nets] {
    foreach iterm [[lindex $entry 0] getITerms] {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq ""} continue
      set slew [get_property $pin slew_max]
      incr pins
      set worst [expr {max($worst, $slew)}]
      if {$slew > $limit} { lappend over [format "%s %.1f ps" [get_full_name $pin] $slew] }
    }
  }
  say [format "clock-path slew: %d pins, worst %.1f ps, limit %s ps, %d over" $pins $worst $limit [llength $over]]
  foreach entry [lrange $over 0 19] { say "  $entry" }
  if {[llength $over]} {
    say "FAIL clock_slew: [llength $over] clock pins over $limit ps"
    set failed 1
  } else {
    say "PASS clock_slew: worst $worst ps"
  }
}
finish $failed

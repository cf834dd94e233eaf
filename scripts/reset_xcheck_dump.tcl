# VALID-LIKE BITS IN A VALUE DUMP
# Reads the first value of every variable in a VCD and lists those whose name marks a valid,
# ready, busy, pending, credit, live or synchronizer bit and that hold x or z.
set pattern {(valid|ready|busy|pending|credit|live|empty|acknowledge|request_sync|pslverr|_sync$|check_use)}

# DATA BESIDE A RESET VALID
# These registers match the pattern by name but hold data that is read only while a reset
# qualifier says so. Each qualifier is itself in the scan.
set data_beside_valid {
  {u_apb_bridge\.command_sync$}        {command word of the request crossing, qualified by request_sync}
  {u_apb_bridge\.response_sync$}       {response word of the acknowledge crossing, qualified by acknowledge_sync}
  {u_data_store\.read_pending_info$}   {line info beside read_pending}
  {u_tag_store\.pending$}              {replay rows, qualified by pending_count}
  {u_tag_store\.check_(live|ready)$}   {way state of the row in compare, qualified by check_use}
  {u_tag_store\..*\.(set_)?(live|ready)$} {copies of check_live and check_ready in the compare loop}
}
if {$argc != 1 || ![file readable [lindex $argv 0]]} {
  puts "FAIL reset_xcheck: cannot read the value dump '[lindex $argv 0]'"
  exit 1
}
set dump [open [lindex $argv 0]]
set scope {}
set names {}
set values {}
set section header
while {[gets $dump line] >= 0} {
  set line [string trim $line]
  if {$section eq "header"} {
    if {[regexp {^\$scope \S+ (\S+) \$end} $line -> name]} {
      lappend scope $name
    } elseif {[regexp {^\$upscope} $line]} {
      set scope [lrange $scope 0 end-1]
    } elseif {[regexp {^\$var \S+ \d+ (\S+) (\S+)} $line -> code name]} {
      if {[regexp $pattern $name]} { dict lappend names $code "[join $scope .].$name" }
    } elseif {[regexp {^\$dumpvars} $line]} {
      set section values
    }
  } elseif {$line eq "\$end" || [string match #* $line]} {
    break
  } elseif {[regexp {^[bBrR](\S+) (\S+)$} $line -> value code] || [regexp {^([01xXzZ])(\S+)$} $line -> value code]} {
    if {[dict exists $names $code]} { dict set values $code $value }
  }
}
close $dump
if {$section ne "values"} {
  puts "FAIL reset_xcheck: no \$dumpvars section in [lindex $argv 0]"
  exit 1
}

set unknown {}
dict for {code list} $names {
  if {![dict exists $values $code]} {
    puts "FAIL reset_xcheck: no value for [lindex $list 0]"
    exit 1
  }
  if {[regexp {[xXzZ]} [dict get $values $code]]} {
    foreach name $list {
      set data 0
      foreach {expression reason} $data_beside_valid {
        if {[regexp $expression $name]} { set data 1 }
      }
      if {!$data} { lappend unknown "$name = [dict get $values $code]" }
    }
  }
}
puts "valid-like bits: [dict size $names] signals read, [llength $unknown] unknown"
foreach entry [lrange [lsort $unknown] 0 39] { puts "  $entry" }
exit [expr {[llength $unknown] ? 1 : 0}]

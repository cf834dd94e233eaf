# ADD AND CONNECT
# The mapped stall counters are added to a copy of the base's final database and joined to the
# released nets where the RTL change meets them. The new registers take the names that synthesis of
# the patched RTL gives them, and are the base's scan flop (SDFHx1), whose scan pins the scan stage
# connects. Their clock pins stay open until the clock stage. Each new cell carries the property eco1,
# by which the later stages know it.
read_db $::env(INPUT)
source $::env(CELLS)
set block [ord::get_db_block]
set db [ord::get_db]

proc net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "no net $name" }
  return $net
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# An input port's value is taken after its input and hold buffers, where the released logic takes it.
proc input_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} { return $net }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
}

# An output port's value is taken ahead of its output buffers.
proc output_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1 || ![is_buffer [[lindex $drivers 0] getInst]]} { return $net }
    set net [[[[lindex $drivers 0] getInst] findITerm A] getNet]
  }
}

# RESPONSE REGISTERS
set response {}
foreach inst [$block getInsts] {
  if {[regexp {^u_csr/access_rdata\\\[([0-9]+)\\\]\$} [$inst getName] -> bit]} {
    dict set response "rdata_next\[$bit\]" $inst
  } elseif {[regexp {^u_csr/access_error\$} [$inst getName]]} {
    dict set response error_next $inst
  }
}
if {[dict size $response] != 33} { error "found [dict size $response] of the 33 response registers" }

# BOUNDARY
set boundary [dict create \
  reset_n [net_named reset_n] \
  access_valid [net_named access_valid] \
  access_write [net_named access_write] \
  ip_valid [output_net ip_valid] \
  ip_ready [input_net ip_ready] \
  pu_valid [input_net pu_valid] \
  pu_ready [output_net pu_ready]]
for {set bit 0} {$bit < 10} {incr bit} {
  dict set boundary "access_addr\[$bit\]" [net_named "access_addr\\\[$bit\\\]"]
}
foreach {port inst} $response {
  dict set boundary $port [[$inst findITerm D] getNet]
}
foreach {port net} $boundary { puts "boundary $port: [$net getName]" }

# REGISTER NAMES
# Every register of the counters must have its name in the patched synthesis; the base name before
# '$' is matched, and the patched netlist's suffix taken.
set synthesized {}
set file [open $::env(PATCHED_NETLIST)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*DFFHQNx1_ASAP7_75t_L\s+\\(\S+)\s+\(} $line -> name]} {
    dict set synthesized [lindex [split $name $] 0] $name
  }
}
close $file

# CELLS AND NETS
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set nets {}
set outputs {}
set added 0
set registers {}
foreach cell $eco_cells {
  lassign $cell name master pins
  if {$master eq "DFFHQNx1_ASAP7_75t_L"} {
    set base [lindex [split $name $] 0]
    if {![dict exists $synthesized $base]} { error "register $base is not in the patched synthesis" }
    set name "u_csr/[string map {\[ \\\[ \] \\\]} [dict get $synthesized $base]]"
    set inst [odb::dbInst_create $block $scan_master $name]
    lappend registers $name
  } else {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  }
  if {$inst eq "NULL"} { error "could not add $name ($master)" }
  odb::dbBoolProperty_create $inst eco1 1
  incr added
  foreach {pin key} $pins {
    if {$key eq "port:clk"} continue
    if {[string match port:* $key]} {
      set port [string range $key 5 end]
      if {[dict exists $boundary $port]} {
        set net [dict get $boundary $port]
      } else {
        if {![dict exists $outputs $port]} {
          dict set outputs $port [odb::dbNet_create $block "eco1_[string map {\[ _ \] {}} $port]"]
        }
        set net [dict get $outputs $port]
      }
    } else {
      if {![dict exists $nets $key]} {
        dict set nets $key [odb::dbNet_create $block "eco1_net_[string range $key 4 end]"]
      }
      set net [dict get $nets $key]
    }
    [$inst findITerm $pin] connect $net
  }
}

# The response registers take the new read data and error.
foreach {port inst} $response {
  set next "${port}_eco"
  if {[string match rdata* $port]} { set next "rdata_next_eco\[[string range $port 11 end-1]\]" }
  if {![dict exists $outputs $next]} { error "no new net for $next" }
  set d [$inst findITerm D]
  $d disconnect
  $d connect [dict get $outputs $next]
}
if {[dict size $outputs] != 33} { error "[dict size $outputs] of the 33 new response nets" }
if {[llength $registers] != 66} { error "[llength $registers] of the 66 registers added" }

puts "eco1 add: $added cells, [expr {[dict size $nets] + [dict size $outputs]}] nets added, 66 registers, 33 response registers rewired"
write_db $::env(OUTPUT)

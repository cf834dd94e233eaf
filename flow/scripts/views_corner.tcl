# LIBRARIES OF ONE CORNER
# One corner a session: with several corners loaded, a model or a latency report of the fast
# corner takes the slow corner's delays. The SRAMs have one typical view, used at every corner.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_32x46.lef
read_lef $platform/lef/fakeram_256x64.lef

source $platform/liberty_suppressions.tcl

set corner $::env(CORNER)
if {$corner ni {SS TT FF}} { error "corner $corner is none of SS, TT and FF" }
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*]
    if {[llength $found] != 1} { error "no single $group $vt library at $corner: $found" }
    read_liberty [lindex $found 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_32x46.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

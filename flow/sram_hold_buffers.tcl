# hold buffers of a routed level, and how many of them drive an SRAM input pin
# directly; a report for the run records, which judges nothing
set flow [file dirname [info script]]
source $flow/kit.tcl
read_db $::env(ROUTED_DB)
set block [ord::get_db_block]
set pins 0
set held 0
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    incr pins
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match hold* [[$driver getInst] getName]]} {
        incr held
      }
    }
  }
}
set buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} { incr buffers }
}
if {$pins == 0} {
  puts "FAIL  sram hold buffers: no SRAM input pin in $::env(ROUTED_DB)"
  exit 1
}
puts "sram hold buffers: $held of $pins SRAM input pins driven by a hold buffer; $buffers hold buffers in all"

set flow [file dirname [info script]]
set out $::env(OUT)
source $flow/kit.tcl
set_thread_count 4

read_db $::env(FINAL_DB)

# via resistance
# the rules file has no vias, so each cut layer takes the platform's
# resistance per cut, in ohms, as the wire estimates of its setRC.tcl do
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# nominal extraction
file mkdir $out
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/TT.spef.new

# slow and fast corners
# the kit's rules hold one nominal model, so the slow corner takes every
# resistance and capacitance 10% up and the fast one 10% down, about as far
# as the slow and fast rules of other kits lie from their nominal ones. the
# layout tool's extraction has no scaling command, so each value is scaled in
# the written file, ground and coupling capacitance and every resistor alike
proc scale_spef {from to factor} {
  set source [open $from]
  set target [open $to.new w]
  fconfigure $target -buffering full -buffersize 1048576
  set section header
  set scaled 0
  while {[gets $source line] >= 0} {
    switch -glob -- $line {
      "\*D_NET *" {
        set section net
        set fields [split $line]
        set line [join [lreplace $fields end end [format %.6g [expr {[lindex $fields end] * $factor}]]]]
      }
      "\*CAP" - "\*RES" {
        set section [string range $line 1 end]
      }
      "\*CONN" - "\*END" {
        set section net
      }
      default {
        if {($section eq "CAP" || $section eq "RES") && [string trim $line] ne ""} {
          set cut [string last " " $line]
          set value [string range $line $cut+1 end]
          if {![string is double -strict $value]} {
            close $source
            close $target
            error "$from: no value to scale in '$line'"
          }
          set line "[string range $line 0 $cut][format %.6g [expr {$value * $factor}]]"
          incr scaled
        }
      }
    }
    puts $target $line
  }
  close $source
  close $target
  if {$scaled == 0} {
    error "$from: no resistance or capacitance found"
  }
  file rename -force $to.new $to
  puts "$to: $scaled values scaled by $factor"
}

scale_spef $out/TT.spef.new $out/SS.spef 1.1
scale_spef $out/TT.spef.new $out/FF.spef 0.9
file rename -force $out/TT.spef.new $out/TT.spef

stage_checks {routed}

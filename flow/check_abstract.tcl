set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(LEF)

set failures {}
set master [[ord::get_db] findMaster oeta_rmx]
if {$master eq "NULL"} {
  puts "FAIL abstract: $::env(LEF) holds no oeta_rmx"
  exit 1
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# signal pins of the routed def, with their directions
set pins {}
set die {}
set inside 0
set def [open $::env(DEF)]
while {[gets $def line] >= 0} {
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
  } elseif {[regexp {^PINS } $line]} {
    set inside 1
  } elseif {[regexp {^END PINS} $line]} {
    break
  } elseif {$inside && [regexp {^\s*- (\S+) \+ NET \S+ \+ DIRECTION (\w+) \+ USE (\w+)} $line -> name direction use]} {
    if {$use eq "SIGNAL"} { dict set pins $name $direction }
  }
}
close $def
if {![dict size $pins] || [llength $die] != 4} {
  puts "FAIL abstract: no pins or die area read from $::env(DEF)"
  exit 1
}

# size
set width [expr {([lindex $die 2] - [lindex $die 0]) * $units / 1000}]
set height [expr {([lindex $die 3] - [lindex $die 1]) * $units / 1000}]
if {[$master getWidth] != $width || [$master getHeight] != $height} {
  lappend failures "size [$master getWidth] x [$master getHeight] against the die's $width x $height"
}

# every signal pin, with its direction and a shape
dict for {name direction} $pins {
  set term [$master findMTerm $name]
  if {$term eq "NULL"} {
    lappend failures "no pin $name"
  } elseif {[$term getIoType] ne $direction} {
    lappend failures "$name is [$term getIoType], not $direction"
  } elseif {![llength [[lindex [$term getMPins] 0] getGeometry]]} {
    lappend failures "$name has no shape"
  }
}
foreach term [$master getMTerms] {
  if {[$term getSigType] eq "SIGNAL" && ![dict exists $pins [$term getName]]} {
    lappend failures "pin [$term getName] is not in the def"
  }
}

# supplies on M9 only, inside the outline
set counts {}
foreach {net kind} {VDD POWER VDD_B POWER VSS GROUND} {
  set term [$master findMTerm $net]
  if {$term eq "NULL" || [$term getSigType] ne $kind} {
    lappend failures "no $kind pin $net"
    continue
  }
  set shapes 0
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      incr shapes
      if {[[$box getTechLayer] getName] ne "M9"} {
        lappend failures "$net has a shape on [[$box getTechLayer] getName]"
      }
      if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height} {
        lappend failures "$net has a shape outside the outline"
      }
    }
  }
  if {!$shapes} {
    lappend failures "$net has no shape"
  }
  lappend counts "$net $shapes"
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "FAIL abstract: $failure"
  }
  puts "FAIL abstract: [llength $failures] faults in $::env(LEF)"
  exit 1
}
puts "PASS abstract: [dict size $pins] signal pins of the def, supply shapes on M9: [join $counts {, }]"

source [file join [file dirname [info script]] .. flow settings.tcl]
set package $::env(HANDOFF_OUT)
set failures 0

proc fail {message} {
  puts "handoff: FAIL $message"
  incr ::failures
}

# netlist ports, one per bit
set netlist $package/netlist/$design_name.v
set handle [open $netlist]
set inside 0
set found 0
set netlist_ports {}
while {[gets $handle line] >= 0} {
  if {[regexp "^module $design_name\\M" $line]} {
    set inside 1
    set found 1
  } elseif {[string match endmodule* $line]} {
    set inside 0
  } elseif {$inside && [regexp {^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);} $line -> msb lsb names]} {
    foreach name [split [string map {, " "} $names]] {
      if {$name eq ""} continue
      if {$msb eq ""} {
        lappend netlist_ports $name
        continue
      }
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} { lappend netlist_ports "$name\[$bit\]" }
    }
  }
}
close $handle
if {!$found} { fail "$netlist has no module $design_name" }

# abstract on the kit's technology
read_lef $tech_lef
set lef $package/lef/$design_name.lef
if {[catch {read_lef $lef} message]} {
  fail "$lef does not load: $message"
}
set master [[ord::get_db] findMaster $design_name]
if {$master eq "NULL"} {
  fail "$lef has no macro $design_name"
} else {
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { lappend lef_pins [$mterm getName] }
  }
  set missing {}
  foreach port $netlist_ports {
    if {$port ni $lef_pins} { lappend missing $port }
  }
  if {[llength $lef_pins] != [llength $netlist_ports]} {
    fail "$lef has [llength $lef_pins] signal pins, the netlist's $design_name [llength $netlist_ports] ports"
  } elseif {[llength $missing]} {
    fail "$lef lacks [llength $missing] netlist ports: [lrange $missing 0 4]"
  } else {
    puts "handoff: [file tail $lef] loads, [llength $lef_pins] signal pins as the netlist's ports"
  }
}

# timing models, one library each
foreach corner {SS TT FF} {
  set lib $package/lib/${design_name}_$corner.lib
  set before [llength [get_lib_cells -quiet */$design_name]]
  if {[catch {read_liberty $lib} message]} {
    fail "$lib does not load: $message"
    continue
  }
  set cells [get_lib_cells -quiet */$design_name]
  if {[llength $cells] != $before + 1} {
    fail "$lib has no cell $design_name"
    continue
  }
  puts "handoff: [file tail $lib] loads, cell $design_name"
}

if {$failures} {
  puts "handoff: $failures read-back checks failed"
  exit 1
}

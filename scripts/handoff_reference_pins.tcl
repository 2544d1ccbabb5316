source [file join [file dirname [info script]] .. flow open.tcl]

# final layout at one corner, as sign-off reads it
set corner $::env(CORNER)
set mode $::env(MODE)
read_db $out/final/$design_name.odb
read_corner $corner
read_spef $out/views/${design_name}_$corner.spef
set ::clock_tree_built 1
read_constraints $mode

# the register clock pin that each domain's port budgets count from
set lines {}
foreach clock {clk_core clk_tx} {
  set words [at_mean_arrival $clock]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    puts "handoff: FAIL at_mean_arrival gives no reference pin for $clock in $mode at $corner: $words"
    exit 1
  }
  set name [get_full_name [lindex $words $index+1]]
  if {[llength [get_pins -quiet $name]] != 1} {
    puts "handoff: FAIL $name, the reference pin of $clock in $mode at $corner, is not found again by its name"
    exit 1
  }
  lappend lines "$clock $name"
  puts "handoff: $clock in $mode at $corner counts from $name"
}

set handle [open $::env(RESULT) w]
puts $handle [join $lines \n]
close $handle

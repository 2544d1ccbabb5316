source [file join [file dirname [info script]] open.tcl]

# one corner a session: with several loaded, the fast view would get the slow clock-to-output
set corner $::env(CORNER)
read_db $out/final/$design_name.odb
read_corner $corner
source $platform_dir/setRC.tcl
file mkdir $out/views

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/views/${design_name}_$corner.spef

# the functional constraints without the port drivers, which the timing model would count into every arc
set handle [open $root/constraints/${design_name}_func.sdc]
set text [read $handle]
close $handle
set view_sdc $out/views/${design_name}_views.sdc
set handle [open $view_sdc w]
set text [regsub -all -line {^set_driving_cell .*$} $text {}]
puts -nonewline $handle [string map [list {[file join [file dirname [info script]] budget.tcl]} $root/constraints/budget.tcl] $text]
close $handle
set ::clock_tree_built 1
read_sdc $view_sdc
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $out/views/${design_name}_$corner.lib

if {$corner eq "SS"} {
  # abstract, with its obstructions cut to the L so that the notch stays free for the neighbour
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set notch [[lindex [$block getBlockages] 0] getBBox]
  set die [$block getDieArea]
  write_abstract_lef -bloat_occupied_layers $out/views/$design_name.full.lef
  set width [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  set notch_left [expr {[$notch xMin] / double($dbu)}]
  set notch_top [expr {[$notch yMax] / double($dbu)}]
  set handle [open $out/views/$design_name.full.lef]
  set text [read $handle]
  close $handle
  set lines {}
  set count 0
  foreach line [split $text \n] {
    if {[regexp {^(\s*)RECT\s+0 0 (\S+) (\S+) ;} $line -> indent right top] && abs($right - $width) < 0.01 && abs($top - $height) < 0.01} {
      lappend lines "${indent}RECT  0 0 $notch_left $notch_top ;" "${indent}RECT  0 $notch_top $width $height ;"
      incr count
    } else {
      lappend lines $line
    }
  }
  if {$count == 0} { error "no whole-die obstruction found in the abstract" }
  set text [join $lines \n]
  set handle [open $out/views/$design_name.lef w]
  puts -nonewline $handle $text
  close $handle
  file delete $out/views/$design_name.full.lef
}

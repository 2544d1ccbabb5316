source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] annotate.tcl]

# one corner a session: with several loaded, the fast view would get the slow clock-to-output
set corner $::env(CORNER)
read_db $out/final/$design_name.odb
read_corner $corner
source $platform_dir/setRC.tcl
file mkdir $out/views

annotate_extracted $out/views/${design_name}_$corner.spef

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
  # signals stay on M1 to M7, so those layers are closed over the L; on M8 only the grid's straps are, and M9 has
  # only the supply pins, so that the die's grid can reach them
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M8"} continue
        lappend straps [format "      RECT  %.3f %.3f %.3f %.3f ;" [expr {[$wire xMin] / double($dbu)}] [expr {[$wire yMin] / double($dbu)}] \
          [expr {[$wire xMax] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
      }
    }
  }
  if {![llength $straps]} { error "no M8 straps found for the abstract" }
  set lines {}
  set count 0
  set inside 0
  foreach line [split $text \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {!$inside} {
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set inside 0
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      if {$layer in {M9 Pad}} continue
      if {$layer eq "M8"} { set line [join [concat [list $line] $straps] \n] }
    } elseif {[regexp {^(\s*)RECT\s+0 0 (\S+) (\S+) ;} $line -> indent right top] && abs($right - $width) < 0.01 && abs($top - $height) < 0.01} {
      if {$layer in {M8 M9 Pad}} continue
      set line "${indent}RECT  0 0 $notch_left $notch_top ;\n${indent}RECT  0 $notch_top $width $height ;"
      incr count
    }
    lappend lines $line
  }
  if {$count == 0} { error "no whole-die obstruction found in the abstract" }
  set text [join $lines \n]
  set handle [open $out/views/$design_name.lef w]
  puts -nonewline $handle $text
  close $handle
  file delete $out/views/$design_name.full.lef
}

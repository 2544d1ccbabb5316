#!/usr/bin/env tclsh

if {$argc != 2} {
  puts stderr "usage: RUN=<run> tclsh [info script] <block LEF> <output .rst>"
  exit 2
}
lassign $argv lef_file output_file
if {![file readable $lef_file]} {
  puts stderr "FAIL: no LEF at $lef_file"
  exit 1
}
if {![info exists ::env(RUN)] || $::env(RUN) eq ""} {
  puts stderr "FAIL: RUN is not set; name the flow run that wrote $lef_file"
  exit 1
}
set run $::env(RUN)

proc fail {message} {
  file delete $::output_file.new
  puts stderr "FAIL: $message"
  exit 1
}

# nanometres, so that edges compare exactly
proc nm {value} { expr {round($value * 1000)} }
proc um {value} { format %.3f [expr {$value / 1000.0}] }

# parse: outline, pins and obstructions
set handle [open $lef_file]
set text [read $handle]
close $handle
set width ""
set pins {}
set obstructions {}
set layer_order {}
set section ""
foreach line [split $text \n] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    SIZE { set width [nm [lindex $words 1]]; set height [nm [lindex $words 3]] }
    PIN { set section pin; set pin [lindex $words 1]; dict set pins $pin {direction "" use SIGNAL shapes {}} }
    OBS { set section obs }
    DIRECTION { if {$section eq "pin"} { dict set pins $pin direction [lindex $words 1] } }
    USE { if {$section eq "pin"} { dict set pins $pin use [lindex $words 1] } }
    LAYER {
      set layer [lindex $words 1]
      if {$section eq "obs" && $layer ni $layer_order} { lappend layer_order $layer }
    }
    RECT {
      set box [lmap value [lrange $words 1 4] { nm $value }]
      if {$section eq "pin"} {
        dict with pins $pin { lappend shapes [list $layer {*}$box] }
      } elseif {$section eq "obs"} {
        dict lappend obstructions $layer $box
      }
    }
    END {
      if {($section eq "pin" && [lindex $words 1] eq $pin) || ($section eq "obs" && [llength $words] == 1)} { set section "" }
    }
    MACRO { set macro [lindex $words 1] }
  }
}
if {$width eq ""} { fail "$lef_file has no SIZE" }
if {[dict size $pins] == 0} { fail "$lef_file has no pins" }
if {[dict size $obstructions] == 0} { fail "$lef_file has no obstructions" }

# the notch: the L is cut into a lower-left and an upper rectangle of obstruction
set notch_left ""
foreach box [dict get [dict merge {M1 {}} $obstructions] M1] {
  lassign $box x0 y0 x1 y1
  if {$x0 == 0 && $y0 == 0 && $x1 < $width} {
    set notch_left $x1
    set notch_top $y1
  }
}
if {$notch_left eq ""} { fail "no L-shaped obstruction on M1 in $lef_file, so the notch is unknown" }

# signal pins by edge, each listed from the corner where its order starts
set edges {left {} top {} notch_vertical {} notch_top {}}
set supplies {}
set shape_sizes {}
dict for {pin entry} $pins {
  set shapes [dict get $entry shapes]
  if {[llength $shapes] == 0} { fail "pin $pin has no shape" }
  if {[dict get $entry use] in {POWER GROUND}} {
    dict set supplies $pin $entry
    continue
  }
  if {[llength $shapes] != 1} { fail "pin $pin has [llength $shapes] shapes, one expected" }
  lassign [lindex $shapes 0] layer x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if {$x0 == 0} {
    dict lappend edges left [list $pin $layer [expr {-$y}] $y]
  } elseif {$y1 == $height} {
    dict lappend edges top [list $pin $layer $x $x]
  } elseif {$x1 == $notch_left && $y1 <= $notch_top} {
    dict lappend edges notch_vertical [list $pin $layer [expr {-$y}] $y]
  } elseif {$y0 == $notch_top && $x0 >= $notch_left} {
    dict lappend edges notch_top [list $pin $layer $x $x]
  } else {
    fail "pin $pin at ([um $x0], [um $y0]) lies on no pin edge"
  }
  if {$x0 == 0 || $x1 == $notch_left} {
    dict incr shape_sizes "[um [expr {$y1 - $y0}]] um wide and [um [expr {$x1 - $x0}]] um deep"
  } else {
    dict incr shape_sizes "[um [expr {$x1 - $x0}]] um wide and [um [expr {$y1 - $y0}]] um deep"
  }
}

# a run of pins that belong together: a bus, or one lane with its valid
proc group_of {pin} {
  if {[regexp {^lane_([ab])_data\[(\d+)\]$} $pin -> group bit]} {
    return "lane [expr {($group eq "b" ? 16 : 0) + $bit / 16}]"
  }
  if {[regexp {^lane_([ab])_valid\[(\d+)\]$} $pin -> group lane]} {
    return "lane [expr {($group eq "b" ? 16 : 0) + $lane}]"
  }
  regsub {\[\d+\]$} $pin {} bus
  return $bus
}

proc bus_of {pin} {
  regsub {\[\d+\]$} $pin {} bus
  return $bus
}

# pins of a run as first-to-last ranges of each bus in edge order
proc ranges {names} {
  set parts {}
  set members {}
  foreach name [concat $names {{}}] {
    if {[llength $members] && ($name eq "" || [bus_of $name] ne [bus_of [lindex $members 0]])} {
      set first [lindex $members 0]
      set last [lindex $members end]
      if {$first eq $last} {
        lappend parts "``$first``"
      } else {
        set indexes [lmap member $members { regsub {^.*\[(\d+)\]$} $member {\1} }]
        set step [expr {[lindex $indexes 1] - [lindex $indexes 0]}]
        set ordered [expr {abs($step) == 1}]
        foreach a [lrange $indexes 0 end-1] b [lrange $indexes 1 end] {
          if {$b - $a != $step} { set ordered 0 }
        }
        lappend parts "``$first`` to ``$last``[expr {$ordered ? "" : " (not in index order)"}]"
      }
      set members {}
    }
    lappend members $name
  }
  join $parts ", "
}

proc pitch_of {positions} {
  if {[llength $positions] < 2} { return "" }
  set steps {}
  foreach a [lrange $positions 0 end-1] b [lrange $positions 1 end] { lappend steps [expr {abs($b - $a)}] }
  set low [tcl::mathfunc::min {*}$steps]
  set high [tcl::mathfunc::max {*}$steps]
  if {$low == $high} { return [um $low] }
  return "[um $low] to [um $high]"
}

proc table_head {handle title columns} {
  puts $handle ".. list-table:: $title"
  puts $handle "   :header-rows: 1"
  puts $handle ""
  set marker "*"
  foreach column $columns {
    puts $handle "   $marker - $column"
    set marker " "
  }
}

proc table_row {handle cells} {
  set marker "*"
  foreach cell $cells {
    puts $handle [string trimright "   $marker - $cell"]
    set marker " "
  }
}

# page
if {[dict size $supplies] == 0} { fail "$lef_file has no supply pins" }
set digest [lindex [exec sha256sum $lef_file] 0]
set handle [open $output_file.new w]
puts $handle ".. generated by scripts/pin_map.tcl from the block's LEF (make pin-map); edit the script, not this page"
puts $handle ""
puts $handle "Pin map"
puts $handle "======="
puts $handle ""
puts $handle "These tables give the pins and obstructions of ``$macro`` as the abstract of run $run has them. The page"
puts $handle "is generated by ``scripts/pin_map.tcl`` (``make pin-map``) from that LEF, ``[file tail $lef_file]`` with"
puts $handle "SHA-256 ``$digest``."
puts $handle "Positions are in um from the lower left corner of the outline. A signal pin's position is the centre of"
puts $handle "its shape along the edge, and each edge is listed from the corner where its order starts."
if {[dict size $shape_sizes] == 1} {
  puts $handle "Every signal pin is [lindex [dict keys $shape_sizes] 0]."
}
puts $handle ""

# outline and edges
set edge_lines [dict create \
  left [list "Left edge" "x = 0, from the top" y] \
  top [list "Top edge" "y = [um $height], from the left" x] \
  notch_vertical [list "Notch, vertical edge" "x = [um $notch_left], from the notch corner down" y] \
  notch_top [list "Notch, top edge" "y = [um $notch_top], from the notch corner to the right" x]]
table_head $handle "Outline" {item value}
table_row $handle [list size "[um $width] x [um $height] um"]
table_row $handle [list notch "x [um $notch_left] to [um $width], y 0 to [um $notch_top] ([um [expr {$width - $notch_left}]] x [um $notch_top] um)"]
dict for {edge pin_list} $edges {
  lassign [dict get $edge_lines $edge] title line
  set layers [lsort -unique [lmap entry $pin_list { lindex $entry 1 }]]
  table_row $handle [list [string tolower $title 0 0] "$line, [llength $pin_list] signal pins on [join $layers {, }]"]
}
puts $handle ""

# signal pins, one table an edge
dict for {edge pin_list} $edges {
  if {[llength $pin_list] == 0} continue
  lassign [dict get $edge_lines $edge] title line axis
  set pin_list [lsort -integer -index 2 $pin_list]
  table_head $handle "$title ($line)" [list group pins count layer "first ($axis)" "last ($axis)" pitch]
  set run_pins {}
  foreach entry [concat $pin_list {{{} {} {} {}}}] {
    lassign $entry pin layer key position
    if {[llength $run_pins] && ($pin eq "" || [group_of $pin] ne [group_of [lindex $run_pins 0 0]] || $layer ne [lindex $run_pins 0 1])} {
      set names [lmap item $run_pins { lindex $item 0 }]
      set positions [lmap item $run_pins { lindex $item 3 }]
      table_row $handle [list [group_of [lindex $names 0]] [ranges $names] [llength $names] [lindex $run_pins 0 1] \
        [um [lindex $positions 0]] [expr {[llength $positions] > 1 ? [um [lindex $positions end]] : ""}] [pitch_of $positions]]
      set run_pins {}
    }
    if {$pin ne ""} { lappend run_pins $entry }
  }
  puts $handle ""
}

# supply pins
table_head $handle "Supply pins" {net use layer stripes width "pitch (x)" "first stripe (x)" "extent (y)"}
dict for {net entry} $supplies {
  set layers [lsort -unique [lmap shape [dict get $entry shapes] { lindex $shape 0 }]]
  foreach layer $layers {
    set shapes [lsearch -all -inline -index 0 [dict get $entry shapes] $layer]
    set shapes [lsort -integer -index 1 $shapes]
    set widths [lsort -unique [lmap shape $shapes { expr {[lindex $shape 3] - [lindex $shape 1]} }]]
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      if {$y1 - $y0 <= $x1 - $x0} { fail "supply pin $net has a shape on $layer that is not a vertical stripe" }
    }
    set extents {}
    foreach shape $shapes { dict incr extents "[um [lindex $shape 2]] to [um [lindex $shape 4]]" }
    set extent_text [join [lmap {span count} $extents { expr {"$span ($count stripes)"} }] ", "]
    table_row $handle [list ``$net`` [string tolower [dict get $entry use]] $layer [llength $shapes] \
      [join [lmap value $widths { um $value }] ", "] [pitch_of [lmap shape $shapes { lindex $shape 1 }]] \
      "[um [lindex $shapes 0 1]] to [um [lindex $shapes 0 3]]" $extent_text]
  }
}
puts $handle ""

# obstructions, layers with the same shapes together
set by_shapes {}
foreach layer $layer_order {
  dict lappend by_shapes [lsort [dict get $obstructions $layer]] $layer
}
table_head $handle "Obstructions" {layers rectangles}
dict for {boxes layers} $by_shapes {
  set text [join [lmap box $boxes { lassign $box x0 y0 x1 y1; expr {"([um $x0], [um $y0]) to ([um $x1], [um $y1])"} }] ", "]
  table_row $handle [list [join $layers ", "] $text]
}
close $handle
file rename -force $output_file.new $output_file

set total [tcl::mathop::+ {*}[lmap {edge pin_list} $edges { llength $pin_list }]]
puts "pin map: $total signal pins on [llength [lsearch -all -not [lmap {edge pin_list} $edges { llength $pin_list }] 0]] edges,\
  [dict size $supplies] supply pins, written to $output_file"

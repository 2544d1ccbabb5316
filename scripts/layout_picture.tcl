source [file join [file dirname [info script]] open_stage.tcl]

set stage $::env(STAGE)
set picture $::env(PICTURE)
open_stage $stage

# cells, macros, the notch and the pins; wires, supply mesh, taps and fill stay hidden
# Detailed view is needed because the standard cells are below a pixel at this width and would not be drawn.
set options {}
foreach {control visible} {
  {Shape Types/Routing/*} false
  {Shape Types/Special Routing/*} false
  {Layers/M8} false
  {Layers/M9} false
  {Blockages/Routing} false
  {Instances/Physical/Fill cell} false
  {Instances/Physical/Welltap} false
  {Misc/Instances/Names} false
  {Misc/Instances/Pins} false
  {Misc/Scale bar} false
  {Misc/Detailed view} true
} {
  lappend options -display_option [list $control $visible]
}

# drawn without a display
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 420 {*}$options $picture

set size [file size $picture]
puts "layout picture: $picture, $stage database, $size bytes"
if {$size > 200000} {
  puts "FAIL: $picture is larger than 200 kB"
  exit 1
}

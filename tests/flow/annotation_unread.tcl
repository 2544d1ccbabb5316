source [file join [file dirname [info script]] .. .. flow open.tcl]
source [file join $root flow annotate.tcl]

# the bad input: extracted but never read back, as the own checks were until run r24
read_db $out/final/$design_name.odb
read_corner SS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
if {[catch check_annotation message]} {
  puts "annotation_unread: check_annotation failed as it must: [string range $message 0 160]"
  exit 0
}
puts "annotation_unread: FAIL, check_annotation passed a session without parasitics"
exit 1

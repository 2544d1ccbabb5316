source [file join [file dirname [info script]] .. flow open.tcl]
source [file join [file dirname [info script]] .. flow annotate.tcl]

# One corner a session: with several loaded, a forwarded clock's latency mixes them. Routed databases are
# extracted, earlier ones estimated.
proc open_stage {stage {corner ""}} {
  set database $::out/$stage/$::design_name.odb
  if {![file exists $database]} {
    puts "FAIL: $database is missing"
    exit 1
  }
  read_db $database
  if {$corner eq ""} return

  read_corner $corner
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  if {$stage in {routed eco final}} {
    set spef $::out/reports/.parasitics_${stage}_${corner}_[pid].spef
    annotate_extracted $spef
    file delete $spef
    set ::parasitics extracted
  } else {
    estimate_parasitics -placement
    set ::parasitics "placement estimate"
  }
  set ::clock_tree_built 1
  read_constraints func
}

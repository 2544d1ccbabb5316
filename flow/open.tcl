set flow_dir [file dirname [file normalize [info script]]]
set root [file dirname $flow_dir]
source $flow_dir/settings.tcl
source $platform_dir/liberty_suppressions.tcl
set out $::env(FLOW_OUT)
file mkdir $out/reports
set_thread_count $::env(THREADS)

proc read_corner {corner} {
  foreach lib [corner_libs $corner $::vt_tags] { read_liberty $lib }
  foreach lib $::macro_libs { read_liberty $lib }
}

proc read_kit {corner} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
  read_corner $corner
}

# modes: func and shift as signed off, and flow, which is func with scan_en left free
proc read_constraints {mode} {
  set file $::root/constraints/${::design_name}_[expr {$mode eq "shift" ? "shift" : "func"}].sdc
  if {$mode eq "flow"} { set ::rqp_scan_en_free 1 } else { unset -nocomplain ::rqp_scan_en_free }
  tee -variable ::constraint_messages -quiet [list read_sdc $file]
  puts -nonewline $::constraint_messages
}

proc load_checkpoint {name corner {mode flow}} {
  read_db $::out/$name/$::design_name.odb
  read_corner $corner
  source $::platform_dir/setRC.tcl
  read_constraints $mode
}

proc save_checkpoint {name} {
  file mkdir $::out/$name
  write_db $::out/$name/$::design_name.odb
}

proc report_to {name args} {
  set file $::out/reports/$name
  exec rm -f $file
  foreach command $args { tee -append -file $file $command }
}

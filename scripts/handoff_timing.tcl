source [file join [file dirname [info script]] .. flow settings.tcl]
source $platform_dir/liberty_suppressions.tcl
set package $::env(HANDOFF_OUT)
set corner $::env(CORNER)
set sdc $::env(SDC)
set_thread_count 1

# kit and macros at one corner, the packaged netlist and parasitics
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat [corner_libs $corner $vt_tags] $macro_libs] { read_liberty $lib }
read_verilog $package/netlist/$design_name.v
link_design $design_name
read_spef $package/spef/${design_name}_$corner.spef
set ::clock_tree_built 1

# the packaged at_mean_arrival must stop on a missing or unknown corner
set figures {}
if {$::env(SIDE) eq "package"} {
  source [file join [file dirname $sdc] budget.tcl]
  foreach {name value} {corner_unset {} corner_unknown XX} {
    unset -nocomplain ::rqp_corner
    if {$value ne ""} { set ::rqp_corner $value }
    if {[catch {at_mean_arrival clk_core} message]} {
      dict set figures $name [expr {[string match *rqp_corner* $message] ? "refused" : "other_error"}]
      puts "handoff: rqp_corner '$value' stops at_mean_arrival: $message"
    } else {
      dict set figures $name accepted
    }
  }
}

set ::rqp_corner $corner
read_sdc $sdc

proc worst {args} {
  set slacks {}
  foreach path [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack] { lappend slacks [get_property $path slack] }
  if {![llength $slacks]} { return none }
  return [format %.3f [tcl::mathfunc::min {*}$slacks]]
}

# worst slack, all paths and the port paths that the budgets set
foreach {name delay} {setup max hold min} {
  dict set figures $name [worst -path_delay $delay]
  dict set figures input_$name [worst -path_delay $delay -from [all_inputs]]
  dict set figures output_$name [worst -path_delay $delay -to [all_outputs]]
}

# endpoints with a setup or a hold check
set setup_endpoints 0
set hold_endpoints 0
set endpoints [sta::endpoints]
foreach pin $endpoints {
  set slack [get_property $pin slack_max]
  if {$slack ne "" && abs($slack) < 1e20} { incr setup_endpoints }
  set slack [get_property $pin slack_min]
  if {$slack ne "" && abs($slack) < 1e20} { incr hold_endpoints }
}
dict set figures endpoints [llength $endpoints]
dict set figures setup_endpoints $setup_endpoints
dict set figures hold_endpoints $hold_endpoints
tee -variable text -quiet {check_setup -unconstrained_endpoints}
dict set figures unconstrained [expr {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> count] ? $count : 0}]

# the register each domain's budgets counted from in the SDC, and whether the session holds the sign-off helper
dict set figures signoff_helper [namespace exists ::clock_arrival]
foreach {clock variable} {clk_core core clk_tx transmit} {
  set words [expr {[info exists ::$variable] ? [set ::$variable] : {}}]
  set index [lsearch -exact $words -reference_pin]
  dict set figures reference_$clock [expr {$index < 0 ? "none" : [get_full_name [lindex $words $index+1]]}]
}

set handle [open $::env(RESULT) w]
dict for {name value} $figures { puts $handle "$name $value" }
close $handle

# every port's worst setup and hold slack, since a wrong reference pin can leave the worst paths as they were
set handle [open $::env(RESULT).ports w]
foreach port [get_ports *] {
  puts $handle "[get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
close $handle

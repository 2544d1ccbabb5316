# Extracted parasitics for the timer, one corner loaded.
#
# extract_parasitics alone leaves OpenSTA's nets without wire parasitics (report_parasitic_annotation then finds
# every driver unannotated), so a report read after it times pin loads only. The parasitics are written as SPEF and
# read back, and the session stops if a driver of a connected net is still without them.
proc annotate_extracted {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set count [check_annotation]
  puts "annotate_extracted: parasitics read from $spef; $count unannotated drivers, none with a load"
}

# unannotated drivers may only be those of nets with no other pin: unused inputs and unloaded outputs
proc check_annotation {} {
  tee -variable text -quiet {report_parasitic_annotation -report_unannotated}
  set lines [lmap line [split $text \n] { string trim $line }]
  if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $lines 0] -> count]} {
    error "check_annotation: report_parasitic_annotation gave '[lindex $lines 0]'"
  }
  set connected {}
  set listed 0
  foreach line [lrange $lines 1 end] {
    if {$line eq ""} continue
    if {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
      if {$partial != 0} { error "check_annotation: $partial drivers are partly without parasitics" }
      continue
    }
    incr listed
    set slash [string last / $line]
    set inst [expr {$slash < 0 ? "NULL" : [[ord::get_db_block] findInst [string range $line 0 $slash-1]]}]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $line $slash+1 end]]
      if {$iterm eq "NULL"} { error "check_annotation: pin '$line' is not in the database" }
      set db_net [$iterm getNet]
      if {$db_net eq "NULL"} continue
    } elseif {[get_ports -quiet $line] ne ""} {
      set bterm [[ord::get_db_block] findBTerm $line]
      if {$bterm eq "NULL"} { error "check_annotation: port '$line' is not in the database" }
      set db_net [$bterm getNet]
    } else {
      error "check_annotation: unannotated driver '$line' is neither a pin nor a port"
    }
    if {$db_net eq "NULL"} continue
    if {[llength [$db_net getITerms]] + [llength [$db_net getBTerms]] > 1} { lappend connected $line }
  }
  if {$listed != $count} { error "check_annotation: $count unannotated drivers reported, $listed listed" }
  if {[llength $connected]} {
    error "check_annotation: [llength $connected] drivers of connected nets have no parasitics: [lrange $connected 0 4]"
  }
  return $count
}

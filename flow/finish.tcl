source [file join [file dirname [info script]] open.tcl]

read_db $out/tuned/$design_name.odb

# fill every row, taps kept; no decaps after routing, where they could break spacing to wires
set fillers {}
foreach vt $vt_tags { lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
filler_placement $fillers
check_placement -verbose
global_connect

# spare cells, for a later metal-only change
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $out/reports/spare_cells.txt w]
puts $report [format "%-24s %-22s %9s %9s  %s" instance master x_um y_um dont_touch]
set spares 0
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getInsts]] {
  if {![string match spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  puts $report [format "%-24s %-22s %9.3f %9.3f  %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {[$inst isDoNotTouch] ? "yes" : "no"}]]
  incr spares
}
close $report
if {$spares == 0} { error "no spare cells in the layout" }
puts "final: $spares spare cells listed"

save_checkpoint final
write_def $out/final/$design_name.def
write_verilog $out/final/$design_name.v

# GDS: the platform's layer map, with LEF paths made absolute so that the DEF's vias survive the stream
set tech_file $out/final/klayout.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
  --output $tech_file --lef-files $tech_lef {*}$cell_lefs {*}$macro_lefs --reference-dir $out/final
set cell_gds {}
foreach vt $vt_tags { lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }

# the register-file macros have no layout, so their empty cells must not stop the merge
set ::env(GDS_ALLOW_EMPTY) {fakeregfile_.*}
exec klayout -zz -rd design_name=$design_name -rd in_def=$out/final/$design_name.def -rd in_files=[join $cell_gds] \
  -rd seal_file= -rd out_file=$out/final/$design_name.gds -rd tech_file=$tech_file -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

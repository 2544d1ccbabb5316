source [file join [file dirname [info script]] open.tcl]

read_db $out/routed/$design_name.odb

# fill every row, taps kept; no decaps after routing, where they could break spacing to wires
set fillers {}
foreach vt $vt_tags { lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
filler_placement $fillers
check_placement -verbose
global_connect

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

# layout picture, drawn without a display
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.25 $out/final/layout.png

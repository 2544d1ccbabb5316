yosys -import
source [file join [file dirname [info script]] settings.tcl]
set out $::env(FLOW_OUT)
set files_list $::env(FILES_F)
file mkdir $out/reports

# libraries
set synth_libs [corner_libs SS $vt_tags]
foreach lib $synth_libs { read_liberty -lib $lib }
foreach lib $macro_libs { read_liberty -lib $lib }

# sources
set slang_args [list --top $design_name --ignore-assertions -j $::env(THREADS)]
foreach master $macro_masters { lappend slang_args --blackboxed-module $master }
foreach {name value} $synth_top_parameters { lappend slang_args -G $name=$value }
set list_dir [file dirname $files_list]
set handle [open $files_list]
foreach line [split [read $handle] \n] {
  set line [string trim [regsub {(//|#).*$} $line {}]]
  if {$line eq ""} continue
  if {[string match {[-+]*} $line]} {
    lappend slang_args {*}$line
  } elseif {[file exists $line]} {
    lappend slang_args $line
  } else {
    lappend slang_args [file join $list_dir $line]
  }
}
close $handle
read_slang {*}$slang_args --Mall $out/reports/synth_sources.txt
setattr -unset init
hierarchy -check -top $design_name

# The clock gates and forwarded-clock buffers are kit cells in the RTL. They stay black boxes from Liberty,
# kept as instantiated, and ICG* is barred from mapping so that no other logic becomes a clock gate.
setattr -set keep 1 t:ICG*_ASAP7_75t_* t:BUFx4_ASAP7_75t_*

synth -flatten -top $design_name -noabc
opt_clean -purge

# register names
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# flip-flops
set dont_use_args {}
foreach cell $synth_dont_use { lappend dont_use_args -dont_use $cell }
dfflibmap -liberty [lindex [corner_libs SS $synth_flop_vt] end] {*}$dont_use_args
opt

# logic
setundef -zero
set liberty_args {}
foreach lib $synth_libs { lappend liberty_args -liberty $lib }
set constraint [open $out/abc.constr w]
puts $constraint "set_driving_cell [lindex $synth_driver_cell 0]"
puts $constraint "set_load $synth_load_ff"
close $constraint
abc -script $synth_abc_script {*}$liberty_args {*}$dont_use_args -constr $out/abc.constr -D $synth_clock_period_ps

# netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$synth_buffer
tee -o $out/reports/synth_check.txt check -assert -mapped
foreach lib $macro_libs { lappend liberty_args -liberty $lib }
tee -o $out/reports/synth_stat.txt stat {*}$liberty_args
file mkdir $out/synth
write_verilog -noattr -noexpr -nohex -nodec $out/synth/$design_name.v

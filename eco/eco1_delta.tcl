yosys -import
source [file join [file dirname [info script]] .. flow settings.tcl]
set out $::env(ECO1_OUT)
file mkdir $out

# same libraries, cells and mapping as the released synthesis
set synth_libs [corner_libs SS $vt_tags]
foreach lib $synth_libs { read_liberty -lib $lib }
read_slang --top eco1_delta [file join [file dirname [info script]] eco1_delta.sv]
hierarchy -check -top eco1_delta
setattr -set keep 1 t:AO21x1_ASAP7_75t_L
synth -flatten -top eco1_delta -noabc
opt_clean -purge

set dont_use_args {}
foreach cell $synth_dont_use { lappend dont_use_args -dont_use $cell }
set liberty_args {}
foreach lib $synth_libs { lappend liberty_args -liberty $lib }
set constraint [open $out/eco1_delta.constr w]
puts $constraint "set_driving_cell [lindex $synth_driver_cell 0]"
puts $constraint "set_load $synth_load_ff"
close $constraint
abc -script $synth_abc_script {*}$liberty_args {*}$dont_use_args -constr $out/eco1_delta.constr -D $synth_clock_period_ps
splitnets -ports
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
tee -o $out/eco1_delta_check.txt check -assert -mapped
tee -o $out/eco1_delta_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/eco1_delta.v

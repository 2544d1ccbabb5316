source [file join [file dirname [info script]] open.tcl]

read_db $out/pins/$design_name.odb

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_checkpoint taps

# Tap cells

source [file join [file dirname [info script]] load.tcl]
load_design $build/pins.odb

# Cut rows around the macros
# The keep-out is 0.8 um, so a 15.9 um channel keeps a 14.3 um row. Rows under
# 14 um are removed, since they trap cells against the macro pins.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0.8 -halo_width_y 0.8 \
  -row_min_width 14

write_db $build/taps.odb
note "taps written"

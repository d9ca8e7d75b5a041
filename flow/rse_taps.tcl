# Taps and macro halos
# Rows are cut 1.08 um around each macro. The platform's tap cell is also
# its end cap, so every row segment ends on a tap.
set halo 1.08
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

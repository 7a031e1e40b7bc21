# rows stop a halo short of every macro, which keeps its pins clear of cells
set halo $::env(NBIS_MACRO_HALO)
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo

source [file dirname [info script]]/keepouts.tcl

# ROWS
# Rows are cut around each SRAM and its halo; the channels keep rows of 20 um
# and more, which get their own taps.
set halo $::env(NPRACH_MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo

# TAPS
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME)

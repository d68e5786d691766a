# ----------------------------------------------------------------------------
# tapcell.tcl : rows cut around the SRAMs
# ----------------------------------------------------------------------------

# The kit has no tap or end cap cells. Rows stop a halo short of every SRAM,
# and the short pieces left in the gaps between columns go too, since their
# rails would be too narrow to reach the grid above.
set halo $::env(SRAM_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 30.0

# Rows around the macros, then taps

# Rows stop a halo short of every macro, and no piece narrower than 14 um is left,
# since such a row could not hold its own taps.
cut_rows -halo_width_x $::env(MACRO_HALO_UM) -halo_width_y $::env(MACRO_HALO_UM) -row_min_width 14

tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME)

# Placement rows

# Cut the rows under each SRAM and a halo around it, which keeps cells off its pin edge
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Rows clear of the SRAMs and their halos; the kit needs no tap cells
cut_rows -halo_width_x 10.0 -halo_width_y 10.0

# Rows cut round the macros with the 20 um keep-out; the kit needs no tap cells
cut_rows -halo_width_x 20 -halo_width_y 20

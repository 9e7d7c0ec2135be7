# No rows inside the SRAM halos.
cut_rows -halo_width_x $::env(AFU_SRAM_HALO) -halo_width_y $::env(AFU_SRAM_HALO)

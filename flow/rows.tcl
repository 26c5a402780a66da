# rows end a halo away from every macro, so no cell sits against a macro's pins
cut_rows -halo_width_x $::env(DCE_HALO) -halo_width_y $::env(DCE_HALO)

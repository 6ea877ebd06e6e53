# Rows around the macros
# Halos are kept small so that the channels and strips stay usable: rows stop
# 2 um above and below each macro, over its pin edge too, and 5 um beside it.
cut_rows -halo_width_x 5 -halo_width_y 2

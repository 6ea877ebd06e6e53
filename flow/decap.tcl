# Decap
# Free sites take decap before detailed routing, where it routes clean. One
# and two-site fill closes the gaps that decap cannot, since filler_placement
# stops on a gap that its cells leave unfilled.
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

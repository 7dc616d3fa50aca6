# Rows around macros, end caps and taps

# Rows narrower than 14 um beside a macro would get no tap, so they are cut
# away along with a halo that keeps cells out of the macros' pin channels.
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width 14

set tap TAPCELL_ASAP7_75t_$primary_tag
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap

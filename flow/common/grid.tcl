# Supply straps shared by the levels

# TopMetal1 straps run north to south on one pitch through every level, so
# that the chip's TopMetal2 crosses one continuous set. The offset counts
# from a level's die origin, and a partition is placed at a multiple of the
# pitch from the top's die origin. The pitch is a multiple of both the
# 0.48 um site and the 2.28 um TopMetal1 track.
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 72.96
set strap_offset 9.12

# Cell rails
set rail_width 0.44

# top outline: a row of eight slices above a spine, 2.47 to 1 in the base revision so that
# revision B, 6% narrower, comes to 2.32 to 1
set slice_count 8
set channel 12.0
set west_margin 6.0
set spine_height 30.0
set north_margin 4.0
set base_aspect 2.47
set east_strip 0.06

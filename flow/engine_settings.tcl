# top outline: a row of eight slices above a spine, 2.47 to 1 in the base revision so that
# revision B, 6% narrower, comes to 2.32 to 1
set slice_count 8
set channel 12.0
set west_margin 6.0
set spine_height 30.0
set north_margin 4.0
set base_aspect 2.47
set east_strip 0.06

# Outline from the slice's size: the spine, the row of slices and a north margin give the
# height. The base width holds the row west of its east strip at the base aspect ratio, and
# revision B ends at the strip. Returns base width, revision B width and height in um.
proc engine_outline {slice_width slice_height} {
    global slice_count channel west_margin spine_height north_margin base_aspect east_strip
    set site_width 0.054
    set row_height 0.27
    set height [expr {ceil(($spine_height + $slice_height + $north_margin) / $row_height) * $row_height}]
    set row_length [expr {($west_margin + $slice_count * $slice_width + ($slice_count - 1) * $channel) / (1 - $east_strip)}]
    set base_width [expr {ceil(max($row_length, $base_aspect * $height) / $site_width) * $site_width}]
    set strip_edge [expr {floor($base_width * (1 - $east_strip) / $site_width) * $site_width}]
    return [list $base_width $strip_edge $height]
}

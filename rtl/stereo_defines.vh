`ifndef STEREO_DEFINES_VH
`define STEREO_DEFINES_VH

// disparity lanes per slice and cycle, 2 to 4
`define STEREO_LANES 4

`endif

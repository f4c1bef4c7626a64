# outline and keep-outs
set site_width 0.054
set row_height 0.27
set margin_rows 2
set macro_halo 2.0
# Bank 1 stands 20 M4 tracks below bank 0. Abutted, bank 0's lowest pin sat 0.048 um above the
# shared edge and the router found no legal access to it.
set bank_gap 0.96
set tap_distance 25

# supply straps on M5, one VDD and VSS pair every pitch
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 2.0

# signal pins
set pin_length 0.12
set hop_band {4.0 76.0}

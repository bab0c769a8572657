# floorplan
set utilization 0.54
set height_from_plan hazard_height
set pin_halo 1.08
set edge_halo 0.54
set macro_orientations {fakeram7_256x32 {MY MY MY MY} fakeram_256x64 {R0 R0 R0 R0}}
set pin_sides {right hdec_* left *}

# power
set strap_pitch 10.8
set strap_offset 1.5

# placement
set place_density 0.64
set signal_layers M2-M5
set clock_layers M4-M5

# scan
set scan_domains {clk {0 1}}
set scan_excluded {}

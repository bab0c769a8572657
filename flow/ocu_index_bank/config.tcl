# floorplan
set utilization 0.52
set height_from_plan bank_height
set pin_halo 1.08
set edge_halo 0.54
set macro_orientations {fakeram_256x128 {MY R0}}
set pin_sides {bottom *}

# power
# the offset keeps every strap pair whole inside the channels' rows and near the macros' pin edges, where their
# clock and address buffers gather; at 1.5 um the rails to them dropped 0.7%
set strap_pitch 10.8
set strap_offset 3.564
set rail_stacks_beside_macros 0
set edge_strap_inset 0.5
set strap_pair_width 0.312

# placement
set place_density 0.62
set signal_layers M2-M5
set clock_layers M4-M5

# scan
set scan_domains {clk {0 1}}
set scan_excluded {}
set scan_columns 1

# clock tree
set split_clock_gates 1
set restore_tap_stacks 1

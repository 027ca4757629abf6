# Channel partition settings

set top_module raim_channel
set hardened_blocks {}

# Floorplan
set utilization 0.52
set core_aspect 2.0
set core_margin 1.08

# Pins
# Keep signal pins on M5 alone, because with the kit's track offsets a copy mirrored about the y axis cannot
# put pins of both M3 and M5 on the top's tracks
set pin_layers_vertical {M5}
set pin_layers_horizontal {M4}
set memory_clocks {clk_mem_a clk_mem_b clk_scan}

# Tap cells
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_row_halo 1.0

# Power grid
set grid_pin_layer M5
set strap_width 0.12
set strap_pitch 5.4

# Scan: chains by clock root, the memory side first
set scan_chains {{u_clk_mux/u_out 0 1} {clk_fab 2 3}}

# Leave out the clock mux's enable flops, which each source clocks before the mux
set scan_unchained_roots {clk_mem_a clk_mem_b clk_scan}

# Placement
set signal_layers M2-M5
set clock_layers M4-M5
set place_density 0.60
# Timing-driven placement as it comes
set timing_place_options {}

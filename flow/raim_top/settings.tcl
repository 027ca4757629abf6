# Top level settings

set top_module raim_top
set hardened_blocks {raim_channel}

# Floorplan
set utilization 0.52
set core_margin 2.16
set channel_width 10.0
set partitions_west {u_ch0 u_ch1 u_ch2 u_ch3}
set partitions_east {u_ch4 u_ch5 u_ch6 u_ch7}
set corridor_least 10.0
# Bus wires a side that the corridor and the M6 tracks over a partition carry, against the wires themselves: at 1.2
# the global route of route-top-17 was tightest at the corridor's east mouth, at 140% of what detailed routing can
# fill, beside the write halves' repeaters at the partitions' top edge
set corridor_margin 1.4
set routing_reserve 0.25

# SRAMs: five positions in each row, west to east, the south row first
set sram_rows {
  {u_fabric_port/u_rspq0_lo/u_macro u_fabric_port/u_rspq1_lo/u_macro u_write_engine/u_wbuf_lo/u_macro
   u_write_engine/u_ppart_lo/u_macro u_write_engine/u_qpart_lo/u_macro}
  {u_fabric_port/u_rspq0_hi/u_macro u_fabric_port/u_rspq1_hi/u_macro u_write_engine/u_wbuf_hi/u_macro
   u_write_engine/u_ppart_hi/u_macro u_write_engine/u_qpart_hi/u_macro}
}
# Logic columns west, middle and east in the SRAM block; the middle one faces the pins of four SRAMs a row pair
# (pending-write buffer and P partials), the others two. At 21 um it still overflowed at the SRAMs' pin edges, and
# at 24 um the detailed route of the mended write engine kept about 700 violations in it (route-top-41)
set logic_column_widths {15.0 28.0 15.0}

# Density limit, in percent, north of the SRAM block over the middle column and this margin on either side
set middle_column_density 50
set middle_column_margin 8.0
set macro_halo 1.0
# Keep-out beyond the halo along the two SRAM pin edges of the middle column, in um
set middle_column_pin_keepout 2.0

# Channel-bus stage of each partition, which placement leaves free in the corridor; every other cell of the top is
# held to the core slot, at most at this density when placement starts. Freeing the landing slots of the read halves
# as well (8,192 registers with their selects) drew cells into the corridor, and the placement's global route
# overflowed by 1,587,971 (route-top-11); freeing the write halves' copies for each side moved the corridor stage
# and lost 144 ps at global route (route-top-12)
set corridor_cells {^g_bus\\\[\d+\\\]\.u_bus/(corridor|ch|stat)_}
set slot_density_limit 0.65

# Size the slot for its cells as they stand after placement and hold repair, which added 29% to the synthesized
# area (route-top-17), so that the density limit holds where the router meets them: sized for the synthesized
# cells, the slot stood at 75% density and the global route found 24% of the die over what detailed routing can
# fill, most in the slot's upper rows and at the corridor's mouths, where 2,342 violations were left
set slot_cell_growth 1.25

# Units of the core slot, of whose cells at most 2% may stand outside it once placed
set slot_units {u_fabric_port u_stripe_map u_write_engine u_read_track u_rebuild_seq u_reset_ctrl}

# Estimate the wires of placement and the clock tree stage from the extraction rules: on the global routes of the
# channel buses (route-top-8) the kit's flat values gave half the capacitance, so that placement repair left buffers
# too weak for the wires between the core slot and the far partitions
set estimate_from_rules 1

# Repair slews to 40% of the limit, 128 ps at the slow corner: the long wires between the core slot and the corridor
# came out of placement behind x2 and x3 buffers with slews up to 307 ps, and 150 to 220 ps of delay a stage
# (route-top-9)
set design_repair_options {-slew_margin 60}

# Give the scan ports that run straight to a partition's chain a buffer, so that hold repair can pad them: unbuffered
# and untouchable, scan_in[26] into u_ch5 missed hold by 88 ps at the fast corner (signoff-top-4)
set buffered_feedthroughs {^scan_(in|out)\[}

# Let repair spend area on the long misses: at the default price, far from the target, repair took x2 and x3 buffers
# in RVT for wires of 300 um from the corridor to the landing slots (route-top-10), while the top's rows stand about
# half full
set optimization_options {-area_per_period 10}

# Pins
set pin_layers_vertical {M5 M7}
set pin_layers_horizontal {M6}
set memory_clocks {clk_mem_a clk_mem_b clk_scan}

# Tap cells
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_row_halo 1.0

# Power grid
set rail_strap_width 0.12
set rail_strap_pitch 10.8
set upper_strap_width 1.6
set upper_strap_pitch 21.6
# Rows of cuts in a stack from M5 to M8: six rows at 78 nm make a 0.44 um pad on M6, whose shapes may be 640 nm wide
set stack_rows 6

# Bumps: an array of this pitch about the die's centre, VDD and VSS alternating, with pads of this width; the pitch
# is twice the M9 straps', and each column stands midway between a VDD and a VSS strap
set bump_pitch 43.2
set bump_pad 16.0

# Scan: the top's four chains on the fabric clock's root mux
set scan_chains {{u_fab_clk_mux/u_mux 0 1 2 3}}
set scan_unchained_roots {}

# Placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.60
# Timing-driven placement also makes room for wires where the global routes would crowd: the router's estimate of
# what detailed routing can fill lies well under the global router's track count at the corridor's mouths and the
# SRAM block's pin edges, so the cells swell there towards 85% of the global router's capacity
set timing_place_options {-routability_driven -routability_target_rc_metric 0.85}

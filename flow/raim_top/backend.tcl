# Top level back-end settings

# Clock tree: inverters in pairs, as in the partitions, in SLVT, because in LVT the fabric tree's 35,000 sinks put
# its latest registers at about 600 ps against the 595 ps insertion limit; trunk wires estimated on M6, which
# carries them along the strip
set clock_inverters {INVx4_ASAP7_75t_SL INVx5_ASAP7_75t_SL INVx8_ASAP7_75t_SL INVx11_ASAP7_75t_SL INVx13_ASAP7_75t_SL}
set clock_wire_layer M6
set clock_max_skew 40
set clock_sink_slew 70
set clock_slew 60
set clock_cluster_size 32
set clock_rule root_only

# Balance the tree by its sinks alone, because the builder otherwise skews registers on purpose for the RTL's long
# paths, which left about 1,200 registers over 50 ps behind the rest
set clock_tree_options {-no_timing}

# Hang the SRAMs on the register tree after it is built
set macro_clock_pins {fakeram7_64x256 clk}

# Build the clk_mem_b tree as a twin of clk_mem_a's, since both reach the same partition pins; the builder delays
# clk_mem_b's own tree to about 550 ps, against the 700 ps that the partition's 330 ps leave 370 ps of
set twin_clock_trees {clk_mem_a clk_mem_b}

# Build the register tree without the partitions' clk_fab pins, which the builder otherwise balances by padding
# every register branch with the partitions' internal insertion, about 240 ps, so that paths went 11 to 26
# inverters deep and hold between neighbouring registers paid the derates on most of the tree. The pins get a
# trunk of their own in the corridor, halved along x, with an inverter at most every 60 um, 6 um above the pins;
# the register tree is then delayed at its root, where every register shares the delay, to the partitions'
# registers: their clk_fab pin plus the midpoint of their internal clock paths, derated late as in the constraints.
# The delay is built from small LVT inverters, as the partitions' trees are LVT, so that it follows them across
# corners, spread 4 um apart towards the tree, since 26 SLVT inverters at the root, where the fabric ports come in,
# left a gcell edge short of tracks there
set block_clock_pins {raim_channel clk_fab}
set block_trunk {INVx13_ASAP7_75t_SL 60.0 6.0}
set register_tree_delay {INVx1_ASAP7_75t_L 4.0 1.05}

# Then delay the clk_fab pins of the two partitions at each end of the strip by 40 ps past the latest pin. On
# route-top-45 the wires into those partitions from the write halves' side copies and the configuration word's
# registers ran up to 500 um from the core slot and missed setup by 12.9 to 21.3 ps at their inputs, while the
# partitions' outputs to the channel buses kept 92 to 157 ps of setup and their inputs 56 to 117 ps of hold
set lagged_block_pins {u_ch*/clk_fab {u_ch0/clk_fab u_ch1/clk_fab u_ch6/clk_fab u_ch7/clk_fab} BUFx4_ASAP7_75t_SL 40}

# Give each SRAM a leaf inverter of its own, and bring its clock pin to within 10 ps of 20 ps ahead of the
# registers' mean arrival once the register tree is delayed; on the registers' leaves they came 40 to 100 ps early
# or late. Clocking them early spares hold buffers on their inputs, which need about 50 ps of hold, and keeps them
# within the partitions' spread of internal arrivals, so that it adds no block-wide skew
set macro_own_leaves 1
set balanced_macro_clocks {BUFx4_ASAP7_75t_SL 10 20}

# Move clock gates and leaf inverters whose registers arrive over 20 ps after the average up their branches, and pad
# the trunks to the partitions' clk_fab pins to within 10 ps of the latest
set late_branch_tolerance 20
set balanced_block_pins {u_ch*/clk_fab BUFx4_ASAP7_75t_SL 10}

# Timing repair margins, in ps; setup repair after the tree stops after five passes
set setup_margin 0
set hold_margin 5
set setup_repair_options {-max_passes 5}

# Setup margin of the repair after the tree, in ps. The placement's wire estimates there read the long paths
# between the core slot and the partitions far faster than the routed wires: with no margin, the repair met them
# with weak repeaters (+4.3 ps after the tree) and the routed layout missed by 149.1 ps (route-top-28); with 150 ps
# and three passes it missed by 109.9 ps (route-top-31), and with 250 ps and five passes by 6.8 ps
# (route-top-32), for 3.2% more cell area than route-top-28 and an SLVT share of 29.7% (24.3% on route-top-31;
# the limit is 32%)
set cts_setup_margin 250

# Global route: keep nothing back, since the router's own estimate of what detailed routing can fill covers it; a
# tenth left about a thousand gcell edges short in the corridor and the SRAM block's logic columns
set route_adjustment 0.0

# Hand the detailed router a global route with at most three gcell edges one track over capacity. On route-top-17
# the global route left 6 edges, and 3 after the hold repair's routing, at the mouth of the channel between u_ch4
# and u_ch5, where the write halves' repeaters stand at the partitions' top edge; 150 rounds of the global router
# in place of its early end left the same 3. The detailed route's count and sign-off's LVS judge what comes of
# them
set route_overflow_allowed 3

# Repair only hold on the global routes' wires. repair_design there had not ended its first pass after 10 minutes
# on the top's 175,000 nets. Three passes of setup repair there, at the area price of the optimization options,
# took the global routes' setup from -305.7 to -207.9 ps for 6.4% more cell area (route-top-15), but left 195,774
# tracks over 115% of what detailed routing can fill (44,052 before them), and the detailed route gave up with
# 161,333 violations, most in the corridor and the slot's upper rows (81,677 after the first iteration on
# route-top-7, 506,348 there)
set route_repairs {hold}

# Detailed route: end after the twentieth iteration, with what violations are left, so that the route ends between
# iterations; a 40-minute limit stopped the eleventh part way, with 3,033 violations before it, and left 11,024
# nets torn up and open. The time limit stays only as a guard
set detailed_route_options {-droute_end_iter 20 -droute_time_limit 5400}

# Fill, for the rows of each threshold voltage
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Layout: the routed partitions' own, and none for the SRAMs, whose kit ships no layout
set block_layouts [lmap block $hardened_blocks { string cat $build_root/$block/final.gds }]
set empty_layouts {fakeram7_64x256}

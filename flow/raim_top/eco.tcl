# Top level settings of the repair of the routed layout, apart from the back-end settings, so that a change here
# redoes only that stage and the finish

# Routed repair: rounds of setup, hold and limit repair on the extracted wires, each routed and extracted again,
# after the detailed route; the late long nets of the corridor and the channel buses go first onto the faster
# layers. Three rounds left setup at -6.8 ps (route-top-32); five rounds and the repair's further rounds took it
# to -1.7 ps on the same detailed route (route-top-33)
set routed_repair_rounds 5
set routed_repair_options {-more_rounds}

# The rounds aim at 8 ps of setup slack. Sign-off's own extraction put the fabric port's request registers'
# clock 5.7 ps earlier than the flow's did, so that their inputs missed by 4.0 ps in sign-off where the flow read
# +0.8 ps (route-top-32, signoff-top-8)
set routed_setup_margin 8

# Pad what hold misses are left after the rounds by an edit of the routed layout. On route-top-20 the rounds left
# 44 ends short of hold at the fast corner, by up to 25.0 ps, at the partitions' inputs from the corridor stage and
# the scan ports, and undid the round that mended them because it lost setup slack elsewhere
set routed_hold_eco 1

# Then pad each end that still misses hold on its own short branch: a delay buffer goes before the gate input
# nearest the end where the shortest path into it has parted from the late ones, so that only the short path is
# delayed. The fabric port's response-queue SRAMs need 50 ps of hold at their enables, which fab_rsp_ready reaches
# through a few gates whose late paths from the same port have under 4 ps of setup slack; every padding round of
# the repair there was undone, because it put its buffers at the SRAMs' pin edge where they could not be routed,
# and the hold edit did not reach those ends (route-top-32 and route-top-33, -4.4 ps at the fast corner). The
# buffers, each with the delay in ps that it is taken to add at the fast corner and to cost at the slow one beside
# a few fF of load, low at the fast and high at the slow corner (the stage's report times every padded end on the
# routed wires); the hold slack aimed at, in ps; the setup slack that each branch keeps, in ps; the most
# buffers before one pin; and the most passes over the ends that still miss
set branch_hold_buffers {BUFx2_ASAP7_75t_SL 6 16 BUFx2_ASAP7_75t_L 9 22 BUFx2_ASAP7_75t_R 14 38}
set branch_hold_target 5
set branch_hold_setup_keep 5
set branch_hold_most 2
set branch_hold_passes 3

# Ends that sign-off's timing reads short of the flow's aim further: the partitions' request inputs by 12 ps more,
# since sign-off read hold 7.9 ps below the flow at FF at u_ch4's ch_req_id[4] (route-top-50, signoff-top-16) and
# 12.2 ps below it at the partitions' inputs on route-top-49 (signoff-top-15). The partitions' scan inputs are left
# out: padded 20 ps more for the scan clock's feed, flat timing over both levels then missed setup by 25.8 ps on
# them in the functional modes (route-top-51, checks-11), where the partition's views gave the flow 5 ps
set branch_hold_extra {u_ch*/ch_req_* 12}

# Before padding an end, swap the cells of its shortest path, one at a time, to a slower threshold voltage of the
# same footprint (SLVT to LVT, LVT to RVT), where the late paths through the cell keep their setup slack: the
# branches into the response-queue SRAMs' ce_in had no room for a buffer, and sign-off still found two of those
# ends 3.8 ps short at FF (route-top-35, signoff-top-9)
set branch_hold_flavours {SL L L R}

# Then swap the buffers on the late paths of each end under 8 ps of setup slack from RVT to LVT, where the end
# gains and hold keeps its margin. On route-top-35 sign-off read setup 2 to 4 ps below the flow at the fabric
# port's request data inputs, whose paths run through ten RVT hold buffers and keep over 40 ps of hold slack at FF,
# and missed there by up to 2.0 ps at 11 ends (signoff-top-9)
set late_end_margin 8
set late_end_flavours {R L}

# Feed the root mux's scan clock input from the scan clock's port by its own buffers, after the repairs. The tree
# builder hung that input on the scan clock's tree along the PHY edge, 4 inverters deep and some 240 um round, so that
# clk_scan reached the mux 160 ps after its port at FF where clk_fab takes 30 ps. Sign-off times scan_shift a corner
# at a time with the constraints' derates and no common-path credit between a port's reference register and the
# register or SRAM that captures the port's input, so the longer feed cost every port-launched path 21 ps of hold
# there: the partitions' scan inputs and the response-queue SRAMs' enables missed by up to 25.4 ps at FF in
# scan_shift where they passed or missed by 3.8 ps in the functional modes (route-top-35, signoff-top-9). The mux
# passes clk_fab in the functional modes, so no functional path changes; but the rounds of repair, which follow a
# layout's smallest change to another end, kept setup at -1.0 ps when the feed came first (route-top-38) where they
# reached +1.5 ps without it (route-top-37), so the feed comes last. Each entry: the port, the cell, its pin, and the
# buffers from the port's side to the pin's
set port_feeds {clk_scan u_fab_clk_mux/u_mux B1 {BUFx12f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}}

# The test_mode port drives the reset controller's and the root mux's test paths straight from the die's edge, since
# the flow's constraints hold it by case analysis and the placement's port buffering passes it by; sign-off read up to
# 0.742 ns of slew at SS on that tree against the limit of 0.32 (route-top-50, signoff-top-16). It gets a buffer where
# it meets the core, and each pin still over the limit after it a repeater halfway along its wire. test_mode is
# constant in every mode, so neither changes a timed path
set port_buffers {test_mode BUFx12f_ASAP7_75t_R}
set slew_repeater BUFx4_ASAP7_75t_R

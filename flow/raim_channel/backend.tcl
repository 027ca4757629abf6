# Channel partition back-end settings

# Clock tree: inverters in pairs, so that rise and fall delays cancel and the duty cycle holds
set clock_inverters {INVx4_ASAP7_75t_L INVx5_ASAP7_75t_L INVx8_ASAP7_75t_L INVx11_ASAP7_75t_L INVx13_ASAP7_75t_L}
set clock_wire_layer M5
set clock_max_skew 30
set clock_sink_slew 70
set clock_slew 60
set clock_cluster_size 32

# Give only the roots double spacing, because the spaced upper levels crowded the memory clock pins out of tracks
set clock_rule root_only

# Timing repair margins, in ps; hold at both corners takes 20, because extraction after the detailed route reads up
# to 5 ps less than the global route's estimate, and flat timing of the top reads hold inside a partition about 6 ps
# worse than the partition alone
set setup_margin 10
set hold_margin 20

# Global route: keep a quarter of each layer back for the detailed router
set route_adjustment 0.25

# Fill, for the rows of each threshold voltage
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Scan chain order by clock branch

# Reorder the top's chains by leaf net of the tree, as the partition does, for the same reason: neighbours behind
# different clock gates would miss hold by the skew between the gated branches
source flow/raim_channel/scan_reorder.tcl

# fdu_tile clock tree
# The tree is built of LVT buffers up to x12 and estimated on M5 (see set_wire_parasitics).

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -balance_levels
repair_clock_nets

# ===========================================================================
# clock_tree_seq_domain.tcl : partition clock tree
# ===========================================================================

source flow/load.tcl

set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# The kit's fanout limit of 8 holds on the tree too, so clusters stay at 8.
# The skew bound keeps the tree from trading skew for slack.
clock_tree_synthesis -sink_clustering_size $tree_cluster_size -max_skew $tree_skew \
    -buf_list $tree_buffers
detailed_placement
check_placement

estimate_parasitics -placement
report_tree cts
save_stage cts

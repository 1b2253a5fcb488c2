# ===========================================================================
# seq_domain.tcl : layout settings of the domain partition
# ===========================================================================

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

set target_utilization 0.52
set column_width       170.0
set channel_height     60.0
set core_margin        {3.78 3.78 0.96 0.48}

# The clock tree, repair and ECO add 14% to the cell area of the scan
# netlist (run r10), so the outline is sized for that netlist plus this
# share.
set repair_growth      0.14

# SRAMs from the bottom up: master, index among its kind, orientation and
# what lies below it, a channel of cells or the gap to the SRAM beneath.
# Pins lie on the bottom edge in R0.
set sram_stack {
    {RM_IHPSG13_1P_256x64_c2_bm_bist 0 R0 channel}
    {RM_IHPSG13_1P_256x64_c2_bm_bist 1 MX gap}
    {RM_IHPSG13_2P_256x32_c2_bm_bist 0 MX channel}
}

# The SRAMs are not drawn to abut. Their edge wells need 1.80 um between
# them and the well below the pins stands 0.225 um outside the outline,
# so 2.25 um holds for any pair and orientation (scripts/sram_gap).
set sram_gap           2.25
set sram_halo          2.0
set macro_orientations {R0 MX}

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# Each cluster holds this mix, in one row, with the tie cells that hold its
# inputs: low, but for the flops' resets, which are held inactive.
set spare_prefix       spare_
set spare_cluster {
    sg13g2_inv_2    2
    sg13g2_nand2_2  2
    sg13g2_nor2_2   2
    sg13g2_a21oi_1  1
    sg13g2_o21ai_1  1
    sg13g2_mux2_1   1
    sg13g2_xor2_1   1
    sg13g2_buf_4    1
    sg13g2_sdfrbp_1 2
}
set spare_flops        {sg13g2_sdfrbp_1}
set spare_tie_high     {{sg13g2_sdfrbp_1 RESET_B}}
set spare_tie_cells    {low sg13g2_tielo high sg13g2_tiehi}
set spare_tie_pins     {low L_LO high L_HI}
set spare_tie_fanout   8

# Every cell stands within spare_reach of a cluster's centre. A square grid
# leaves no point further than pitch / sqrt(2) from a grid point, and a
# cluster may stand up to spare_shift from its grid point, so the pitch is
# sqrt(2) * (150 - 23) = 180 um. Row areas that the grid leaves beyond
# reach, beside macros and along narrow strips, get clusters of their own.
set spare_reach        150.0
set spare_shift        23.0
set spare_pitch        180.0
set spare_edge         10.0
set spare_sample       10.0

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set pins_top    {fmt_*}
set pins_bottom {vq_* cmd_* evt_* fail_* rst_n scan_*}
set pin_layer_vertical   Metal2
set pin_layer_horizontal Metal3

# A port buffer is never resized, and placement may leave an output's
# register far from its pin (run r21: evt_slot_free 570 um from its pin on
# an sg13g2_buf_1, 316.7 fF at sign-off against 300), so the outputs get
# buffers that drive such a wire.
set output_port_buffer sg13g2_buf_4

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set rail_width         0.44
set top_stripe_width   2.2
set top_stripe_pitch   75.6
set sram_stripe_width  2.0
set sram_stripe_pitch  20.0

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set sram_pattern       RM_IHPSG13_*
set sram_channel       $channel_height

set signal_layers      Metal2-Metal5
set place_density      0.60

# rst_n reaches about 5,100 reset pins. Its tree is built ahead of repair
# with the kit's fanout limit of 8.
set reset_tree_ports   {rst_n}
set reset_fanout       8
set reset_tree_cells   {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# One entry per clock: clock, scan ports by chain.
set scan_chains {
    {clk_seq {0 1 2 3}}
}
set synchronizer_first_stages {}
set scan_port_buffer          sg13g2_buf_2

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

set tree_cluster_size  8
set tree_skew          0.30
# sg13g2_buf_2 is among the tree's cells. Without it the tree builder drove
# whole upper levels through single sg13g2_buf_4 stages at slow edges, and
# the registers behind the local gates set a mean arrival of 1.905 ns at the
# tree stage (run r27); with it, on r27's placement, the gates' clock pins
# came 0.35 ns earlier, the mean 1.537 ns, and the clock cells that switch
# in every cycle drew 3.74 mW against 4.15 mW (estimate at the ECO stage).
set tree_buffers       {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Local clock gates, whose subtrees the tree builder draws and balances
set local_gate_cell    sg13g2_slgcp_1

# The formatter output registers hang on a branch of their own from the
# clock pin, a set lead before the mean of the main leaves, to keep their
# clock under the cap of the formatter outputs at the top. On run r20's
# placement, routed, a lead of 0.30 ns put them 0.315 ns before sign-off's
# mean at the slow corner and 0.25 ns put them 0.272 ns before it, against
# 0.5 ns for registers on port paths. With the tree's balance point 0.37 ns
# lower (tree_buffers), a lead of 0.10 ns puts them about 0.26 ns earlier
# than run r27's branch did, and keeps the partition's own skew and the
# hold of the formatter outputs at the top.
set formatter_ports     {fmt_pin_code[*] fmt_tset[*] fmt_valid}
set formatter_root_cell sg13g2_buf_8

# The branch runs the partition's height up to the formatter registers by
# the top edge. Built of the main tree's cells it took four sg13g2_buf_16
# and ten sg13g2_buf_8 leaves for 69 registers, 0.35 mW in every cycle; of
# sg13g2_buf_2 and _4 the always-switching clock cells drew 0.15 mW less
# (estimate at the ECO stage on run r27's placement).
set formatter_tree_buffers {sg13g2_buf_2 sg13g2_buf_4}
set formatter_lead      0.10

# A buf_4 in front of the branch tree adds about 0.14 ns there.
set formatter_pad_cell  sg13g2_buf_4
set formatter_pad_step  0.14
set formatter_pad_limit 10

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Setup reads worse on global routes than on the placement, so repair
# behind the tree keeps a margin. Hold into the SRAMs fails at sign-off by
# up to 0.1 ns more than the flow's estimate shows.
set setup_margin       0.20
set hold_margin        0.10

# Sign-off reads capacitance 12% above the router's extraction, so load
# and slew limits keep that much in hand.
set cap_margin         15
set slew_margin        15

# The formatter outputs set the latency of the tree.
set tree_reported_ports {{fmt_pin_code[*] fmt_tset[*] fmt_valid} {evt_* fail_*}}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Capacity cut on each layer for global routing.
set route_adjustments {
    Metal2 0.65
    Metal3 0.50
    Metal4 0.15
    Metal5 0.15
}
set antenna_cell       sg13g2_antennanp
set antenna_margin     10

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

set fill_cells         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ---------------------------------------------------------------------------
# ECO
# ---------------------------------------------------------------------------

# On extracted wires the estimates' margins are no longer needed.
set eco_setup_margin   0.05
set eco_hold_margin    0.05

# Hold into the SRAMs read up to 0.17 ns worse at sign-off than here in
# run r14, on the wire of their clock leaves, and a delay cell added here
# is timed without its wires. A margin that wide on every register costs
# 4,200 cells, so delay cells go in front of the SRAM inputs alone.
set sram_hold_margin   0.30
set sram_hold_cell     sg13g2_dlygate4sd1_1
set sram_hold_limit    4

# Capacitance of sign-off's extraction against the rules, by corner.
set signoff_capacitance {slow 1.12 fast 0.88}

# ===========================================================================
# olesno_seq.tcl : layout settings of the top level
# ===========================================================================

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

set target_utilization 0.52
set partition_channel  30.0
set strip_height       25.0
set table_channel      60.0
set table_gap          10.0
set core_margin        {3.78 3.78 20.16 20.16}

# The clock tree and timing repair add 15 to 20% to the placed cell area,
# so the band is sized for the scan netlist plus this share.
set repair_growth      0.18

set partition_master   seq_domain
set table_master       RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_orientations {R0 MX}
set macro_halo         2.0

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

set pins_left   {clk_host clk_sync rst_* host_* sync_*}
set pins_bottom {scan_*}
set pin_layer_vertical   Metal2
set pin_layer_horizontal Metal3

# Placement may leave a link unit's output register far from its pin on
# the left edge (1.4 mm for sync_tx_token in run r16), and a port buffer is
# never resized, so the outputs get buffers that drive such a wire.
set output_port_buffer sg13g2_buf_4

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set rail_width         0.44
set top_stripe_width   2.2
set top_stripe_pitch   75.6
set channel_stripe_width   6.0
set channel_stripe_spacing 4.0
set power_stripe_width 4.0
set power_stripe_pitch 60.0
set sram_stripe_width  2.0
set sram_stripe_pitch  20.0

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set sram_pattern       RM_IHPSG13_*
set sram_channel       $table_channel

set signal_layers      Metal2-TopMetal1
set place_density      0.60

# The registered clk_seq reset reaches about 5,000 reset pins and the four
# partitions' rst_n across the whole row. Its tree is built ahead of repair
# with the kit's fanout limit of 8.
set reset_tree_registers {u_reset_stage.release_q$_DFF_PN0_}
set reset_fanout         8
set reset_tree_cells     {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# One entry per clock: clock, scan ports by chain. Chains 0 to 15 are the
# partitions' own.
set scan_chains {
    {clk_seq  {16 17}}
    {clk_host {18}}
    {clk_sync {19}}
}
set synchronizer_first_stages {*stage1*}
set scan_port_buffer          sg13g2_buf_2

# ---------------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------------

# Regional gate k, the one that drives partition k. The local gates use the
# same cell, so the regional gates are known by this instance path alone.
set gate_pattern       {u_trunk.g_gate[%d].u_gate.u_gate}

# Horizontal runs lie this many rows below the partition row, and a
# repeater stands about every repeater_pitch along each run. A buffer
# takes about 0.13 ns at the slow corner whatever its wire, and a run of
# 1,000 um adds under 0.05 ns, so the repeaters are as few as slew allows
# (run r16: 12 stages at 400 um reached the gates at 1.81 ns).
set trunk_rows_below   10

# The spine from the root runs this many rows below the halves and rises
# to the middle split there. On the rows of the halves it put one more
# double-width net over the left half, whose Metal5 was already full of
# nets to cells in those rows, and the router took pair split 0 round on
# Metal4 (run r19: 167 um against 14 um at pair split 1, the left pair
# 0.09 ns late).
set spine_rows_below   10
set repeater_pitch     1000.0
set trunk_cell_master  sg13g2_buf_16
set repeater_cell      sg13g2_buf_16
set gate_buffer_cell   sg13g2_buf_8
set tap_cell           sg13g2_buf_8
set tap_offset         12.0
set strip_pattern      {g_fmt?%d?.u_fmt_qualify.*}

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

# Clock nets that reach no register, the trunk among them, route on the
# upper layers.
set clock_layers       Metal5-TopMetal1
set tree_cluster_size  8
set tree_skew          0.30
set tree_buffers       {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Each local clock gate drives a buffered subtree of its own registers,
# and hangs on the local tap of the trunk point nearest to them. A gate
# whose registers lie nearer to different points is copied, one copy a
# point, with at least gate_copy_least registers to each copy. Each
# gate's delay with its subtree is reported at the tree stage.
set local_gate_cell    sg13g2_slgcp_1
set gate_copy_least    8

# Taps are balanced one buffer at a time to the partition leaves less a
# lead, and each local gate to the same target less its own delay and
# that of its subtree. The strip copies of q_k are capped at 3.0 ns, so
# the lead keeps the top's own spread within 0.6 ns (run r20: 0.71 ns
# without it), at the cost of skew across the boundary, which has 0.8 ns.
set tap_lead           0.15
set balance_cell       sg13g2_buf_4
set balance_step       0.12
set balance_limit      20

# The strip copies of q_k lead the partition leaves by this much, and stay
# under the arrival cap of the formatter registers.
set strip_lead         0.20
set strip_cap          3.00

# The formatter outputs set the arrival cap on the strip.
set tree_reported_ports {{fmt*_pin_code[*] fmt*_tset[*] fmt*_valid}}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# As in the partition, with the same hold margin for the table SRAMs.
set setup_margin       0.20
set hold_margin        0.10

# Sign-off reads capacitance 12% above the router's extraction, so load
# and slew limits keep that much in hand.
set cap_margin         15
set slew_margin        15

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

set route_adjustments {
    Metal2    0.65
    Metal3    0.50
    Metal4    0.15
    Metal5    0.15
    TopMetal1 0.15
}
set antenna_cell       sg13g2_antennanp
set antenna_margin     10

# The partitions' abstracts carry no antenna areas, so their pins get
# diodes of their own before routing.
set hardened_masters   [list $partition_master]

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

# Capacitance of sign-off's extraction against the rules, by corner.
set signoff_capacitance {slow 1.12 fast 0.88}

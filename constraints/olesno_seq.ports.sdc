# ===========================================================================
# olesno_seq.ports.sdc : top-level port budgets, both modes
# ===========================================================================

# ---------------------------------------------------------------------------
# Drivers and loads of the neighbouring blocks
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set seq  [at_mean_arrival clk_seq]
set host [at_mean_arrival clk_host]
set sync [at_mean_arrival clk_sync]

# ---------------------------------------------------------------------------
# Resets, left edge
# ---------------------------------------------------------------------------

# Each reset asserts asynchronously and is released through a two-flop
# synchronizer, so its port is bounded at the shortest period to reach
# every register it clears within one clk_seq cycle, and has no hold check.
set resets [get_ports {rst_seq_n rst_host_n rst_sync_n}]
set_max_delay 7.518 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# ---------------------------------------------------------------------------
# Host link, left edge, clk_host
# ---------------------------------------------------------------------------

set host_inputs  [get_ports {host_rx_data[*] host_rx_valid host_tx_ready}]
set host_outputs [get_ports {host_rx_ready host_tx_data[*] host_tx_valid}]
set_input_delay  {*}$host -max 5.0 $host_inputs
set_input_delay  {*}$host -min 0.0 $host_inputs
set_output_delay {*}$host -max 5.0 $host_outputs
set_output_delay {*}$host -min 0.0 $host_outputs

# ---------------------------------------------------------------------------
# Backplane sync bus, left edge, clk_sync
# ---------------------------------------------------------------------------

set sync_inputs  [get_ports {sync_rx_token[*] sync_rx_valid}]
set sync_outputs [get_ports {sync_tx_token[*] sync_tx_valid}]
set_input_delay  {*}$sync -max 9.0 $sync_inputs
set_input_delay  {*}$sync -min 0.0 $sync_inputs
set_output_delay {*}$sync -max 9.0 $sync_outputs
set_output_delay {*}$sync -min 0.0 $sync_outputs

# ---------------------------------------------------------------------------
# Formatter ports, top edge, clk_seq
# ---------------------------------------------------------------------------

set formatter_inputs  [get_ports {fmt*_cmp_data[*]}]
set formatter_outputs [get_ports {fmt*_pin_code[*] fmt*_tset[*] fmt*_valid}]
set_input_delay  {*}$seq -max 3.4 $formatter_inputs
set_input_delay  {*}$seq -min 0.0 $formatter_inputs
set_output_delay {*}$seq -max 2.6 $formatter_outputs
set_output_delay {*}$seq -min 0.0 $formatter_outputs

# ---------------------------------------------------------------------------
# Scan ports, bottom edge
# ---------------------------------------------------------------------------

# Chains 0 to 17 shift on clk_seq, chain 18 on clk_host and chain 19 on
# clk_sync. The budget leaves a partition's own 4.5 ns at its scan pins.
foreach {chains clock} {{0 17} seq {18 18} host {19 19} sync} {
    lassign $chains first last
    set ins {}
    set outs {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend ins  "scan_in\[$chain\]"
        lappend outs "scan_out\[$chain\]"
    }
    set_input_delay  {*}[set $clock] -max 2.0 [get_ports $ins]
    set_input_delay  {*}[set $clock] -min 0.0 [get_ports $ins]
    set_output_delay {*}[set $clock] -max 2.0 [get_ports $outs]
    set_output_delay {*}[set $clock] -min 0.0 [get_ports $outs]
}

# ===========================================================================
# olesno_seq.common.toml : top-level settings that the top configurations share
# ===========================================================================

include  = "signoff/olesno_seq.limits.toml"
patience = 4

# ---------------------------------------------------------------------------
# Hardened partition and memories
# ---------------------------------------------------------------------------

[[macro]]
name = "seq_domain"
lef  = "build/seq_domain/views/seq_domain.lef"
gds  = "build/seq_domain/final/seq_domain.gds"
lib  = { slow = "build/seq_domain/views/seq_domain_slow.lib", typical = "build/seq_domain/views/seq_domain_typ.lib", fast = "build/seq_domain/views/seq_domain_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/olesno_seq.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/olesno_seq.shift.sdc"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ---------------------------------------------------------------------------
# Scan ports and the shift mode, beyond the locked functional budgets
# ---------------------------------------------------------------------------

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ---------------------------------------------------------------------------
# Clock-domain crossings, as the specification lists them
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_host_ingress.u_fifo.wr_gray", "u_host_ingress.u_fifo.rd_freed_gray",
          "u_host_egress.u_fifo.wr_gray", "u_host_egress.u_fifo.rd_freed_gray",
          "u_sync_port.u_rx_fifo.wr_gray", "u_sync_port.u_rx_fifo.rd_freed_gray",
          "u_sync_port.u_tx_fifo.wr_gray", "u_sync_port.u_tx_fifo.rd_freed_gray"]
reason = "Gray-coded pointers of the host and token FIFOs, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_host_ingress.u_fifo.u_rd_link.state", "u_host_ingress.u_fifo.u_wr_link.state",
          "u_host_egress.u_fifo.u_rd_link.state", "u_host_egress.u_fifo.u_wr_link.state",
          "u_sync_port.u_rx_fifo.u_rd_link.state", "u_sync_port.u_rx_fifo.u_wr_link.state",
          "u_sync_port.u_tx_fifo.u_rd_link.state", "u_sync_port.u_tx_fifo.u_wr_link.state",
          "u_sync_port.u_time_seq_link.state", "u_sync_port.u_time_sync_link.state"]
reason = "reset state of each FIFO side and of the time handshake, a single bit into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sync_port.count_gray"]
reason = "time base as a Gray-coded count through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sync_port.load_request", "u_sync_port.load_ack"]
reason = "request and acknowledge of the time-load handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_host_ingress.u_fifo.mem", "u_host_egress.u_fifo.mem",
          "u_sync_port.u_rx_fifo.mem", "u_sync_port.u_tx_fifo.mem"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from   = ["rst_seq_n", "rst_host_n", "rst_sync_n"]
reason = "each reset port asserts asynchronously and is released through the two-flop reset synchronizer of its clock"

# ---------------------------------------------------------------------------
# Power on the workload run, release 1.3 (specification section 9)
# ---------------------------------------------------------------------------

# The four partitions count in this figure, each with its own run's power:
# release 1.2's 111.836 mW (run r20) and the spare cells' leakage of the top
# and its partitions, 0.9 uW (run r27). It replaces release 1.2's 205.0 mW.
# The top's own clock group draws no more than before the local gates,
# 16.28 mW in run r19 (specification, section 4.1).
[[goal]]
figure = "power_mw"
max = 111.837

[[goal]]
figure = "clock_power_mw"
max = 16.28

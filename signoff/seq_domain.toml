# ===========================================================================
# seq_domain.toml : sign-off configuration of the domain partition
# ===========================================================================

include = "signoff/seq_domain.limits.toml"
design  = "designs/seq_domain.json"

[files]
synth = "build/seq_domain/synth/seq_domain.v"
def   = "build/seq_domain/final/seq_domain.def"
gds   = "build/seq_domain/final/seq_domain.gds"

# ---------------------------------------------------------------------------
# Memories
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/seq_domain.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/seq_domain.shift.sdc"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ---------------------------------------------------------------------------
# Port budgets, derived in the specification (partition port budgets)
# ---------------------------------------------------------------------------

[[timing.port]]
name     = "fmt_cmp_data*"
input_ns = [0.3, 4.2]

[[timing.port]]
name      = "fmt_*"
output_ns = [0.0, 3.4]

[[timing.port]]
name     = "rst_n"
input_ns = [0.3, 3.5]

[[timing.port]]
name      = "*"
driver    = "sg13g2_buf_4"
load_ff   = 20
input_ns  = [0.3, 4.5]
output_ns = [0.0, 4.5]

# ---------------------------------------------------------------------------
# Power on the workload run, release 1.3 (specification section 9)
# ---------------------------------------------------------------------------

# Release 1.2's 14.7595 mW (run r20) and the spare cells' leakage, 0.17 uW
# a partition (run r27). It replaces release 1.2's bound of 38.0 mW.
[[goal]]
figure = "power_mw"
max = 14.760

# ---------------------------------------------------------------------------
# Extra bench, the top's, with the rest of the top's RTL
# ---------------------------------------------------------------------------

[[extra_bench]]
top      = "olesno_seq_extra_tb"
files    = ["rtl/seq_sync_2ff.sv", "rtl/seq_reset_sync.sv", "rtl/seq_reset_stage.sv",
            "rtl/seq_gray_sync.sv", "rtl/seq_async_fifo.sv", "rtl/seq_link_side.sv",
            "rtl/seq_host_ingress.sv", "rtl/seq_host_egress.sv", "rtl/seq_sync_port.sv",
            "rtl/seq_table.sv", "rtl/seq_sequencer.sv", "rtl/seq_sync_ctrl.sv",
            "rtl/seq_event_queue.sv", "rtl/seq_request_stage.sv", "rtl/seq_partition_port.sv",
            "rtl/seq_status.sv", "rtl/seq_egress_mux.sv", "rtl/seq_vector_dist.sv",
            "rtl/seq_fmt_qualify.sv", "rtl/seq_clock_trunk.sv", "rtl/olesno_seq.sv",
            "tests/olesno_seq_extra_tb.sv"]
plusargs = ["+test=timing_sets", "+test=halt_start", "+test=link_reset", "+test=lost_carry",
            "+test=fetch_order"]

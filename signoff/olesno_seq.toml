# ===========================================================================
# olesno_seq.toml : sign-off configuration of the top level
# ===========================================================================

include  = "signoff/olesno_seq.limits.toml"
design   = "designs/olesno_seq.json"
patience = 4

[files]
synth = "build/olesno_seq/synth/olesno_seq.v"
def   = "build/olesno_seq/final/olesno_seq.def"
gds   = "build/olesno_seq/final/olesno_seq.gds"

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

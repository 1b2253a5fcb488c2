# ===========================================================================
# olesno_seq.toml : sign-off configuration of the top level
# ===========================================================================

include = "signoff/olesno_seq.design.toml"

# The kit's extra rules take over an hour on one core at this size, and a
# release over 10,000 cells leaves them out too.
[decks]
extra_rules = false

# ---------------------------------------------------------------------------
# Extra benches
# ---------------------------------------------------------------------------

# The design's bench holds twelve runs of the testbench, the most that one
# bench may hold, so its halt token run stands here.
[[extra_bench]]
top      = "olesno_seq_tb"
files    = ["model/seq_model_pkg.sv", "tb/olesno_seq_tb.sv"]
plusargs = ["+test=halt_token"]

[[extra_bench]]
top      = "olesno_seq_extra_tb"
files    = ["tests/olesno_seq_extra_tb.sv"]
plusargs = ["+test=timing_sets", "+test=halt_start", "+test=link_reset", "+test=lost_carry",
            "+test=fetch_order", "+test=halted_queue", "+test=dcfg_burst"]

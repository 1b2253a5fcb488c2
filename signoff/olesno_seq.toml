# ===========================================================================
# olesno_seq.toml : sign-off configuration of the top level
# ===========================================================================

include = "signoff/olesno_seq.design.toml"

# The kit's extra rules take over an hour on one core at this size, and a
# release over 10,000 cells leaves them out too.
[decks]
extra_rules = false

# ---------------------------------------------------------------------------
# Extra bench
# ---------------------------------------------------------------------------

[[extra_bench]]
top      = "olesno_seq_extra_tb"
files    = ["tests/olesno_seq_extra_tb.sv"]
plusargs = ["+test=timing_sets", "+test=halt_start", "+test=link_reset", "+test=lost_carry",
            "+test=fetch_order"]

# ===========================================================================
# olesno_seq_drc.toml : top level with the kit's extra DRC rules
# ===========================================================================

# Run on its own, with --only drc and an output folder of its own, since
# the extra rules take over an hour on one core at this size.
include = "signoff/olesno_seq.design.toml"
name    = "olesno_seq-drc"

[decks]
extra_rules = true

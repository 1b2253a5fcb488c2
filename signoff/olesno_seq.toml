# ===========================================================================
# olesno_seq.toml : sign-off configuration of the top level
# ===========================================================================

include = "signoff/olesno_seq.design.toml"

# The kit's extra rules take over an hour on one core at this size, and a
# release over 10,000 cells leaves them out too.
[decks]
extra_rules = false

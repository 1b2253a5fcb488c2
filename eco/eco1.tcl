# ===========================================================================
# eco1.tcl : ECO 1 logic on the top's spare cells
# ===========================================================================

# Each cell is a spare of the kind named, wired to existing nets (@ and the
# instance pin that connects the net in release 1.3's final layout) or to the
# output of an earlier cell. A cell that takes a net inserts itself on it:
# every load of that net moves to the cell's output, and the net stays on
# the cell's own input. The nets are named by pins, because the synthesized
# net names are not stable across a change of the RTL.

# ---------------------------------------------------------------------------
# Command token (sync controller)
# ---------------------------------------------------------------------------

# command_halt is a HALT command with a mask not 0, and command_token the
# same with SYNC_TX_ON_HALT set. The request decode already holds "command
# packet" (remap49735) and "code HALT" (_13021_) as nets. The code term
# comes last, at _13021_, so the decode and its buffer stand beside it.
# SYNC_TX_ON_HALT already drives six pins, so its new loads take a buffer
# of their own, within the fanout limit of 8.
set eco_cells {
    {name mask_low_n      kind nor2  pins {A @u_request_stage.request_data[0]$_DFF_PP0_/Q
                                           B @u_request_stage.request_data[1]$_DFF_PP0_/Q}}
    {name mask_high_n     kind nor2  pins {A @u_request_stage.request_data[2]$_DFF_PP0_/Q
                                           B @u_request_stage.request_data[3]$_DFF_PP0_/Q}}
    {name halt_command_n  kind nand2 pins {A @remap49735/Y B @_13021_/X} near _13021_}
    {name command_halt    kind a21oi pins {A1 mask_low_n A2 mask_high_n B1 halt_command_n} near _13021_}
    {name command_halt_b  kind buf   pins {A command_halt} near _13021_}
    {name sync_on_halt_b  kind buf   pins {A @u_sync_ctrl.sync_tx_on_halt$_DFFE_PP0P_/Q}}
    {name command_token_n kind nand2 pins {A sync_on_halt_b B command_halt_b} near _13854_}
    {name command_token   kind inv   pins {A command_token_n} near _24638_}
}

# ---------------------------------------------------------------------------
# Halt token (sync controller)
# ---------------------------------------------------------------------------

# The halt token's valid (the net of _13852_/Y) gains command_token at each
# of its loads, through one mux at each end of its wire. For a command halt
# the valid is SYNC_TX_ON_HALT, which the match term holds as well. Its path
# through _13853_ into tx_token's hold select is too long for the new term,
# so the term joins there at the valid's other end, the D input of tx_valid,
# instead: with command_token the select passes SYNC_TX_ON_HALT, which is 1.
lappend eco_cells \
    {name halt_token_valid_east kind mux2 pins {S command_halt_b A0 @_13852_/Y
                                                A1 sync_on_halt_b}
                                          loads {_13867_/A2 _13871_/A2}} \
    {name halt_token_valid_west kind mux2 pins {S command_halt_b A0 @_13852_/Y
                                                A1 sync_on_halt_b}
                                          loads {_13864_/B _13865_/B _13939_/A1}} \
    {name waiting_kept_n        kind nor2 pins {A @_13852_/Y B command_token} loads {_24638_/A1}} \
    {name token_valid           kind mux2 pins {S command_token_n A0 sync_on_halt_b A1 @_13854_/Y}
                                          takes @_13854_/Y}

# The host-token load select of tx_token becomes SYNC_TX_ON_HALT for a
# command halt, since the command's request data reads 0x10 plus the mask;
# the select is 0 for any command packet in release 1.3, so this adds the
# command token as one more term. The enable of u_token_gate opens for a
# command halt as for a match capture, and the gate's own SYNC_TX_ON_HALT
# term keeps it shut otherwise.
lappend eco_cells \
    {name token_load    kind mux2 pins {S command_halt_b A0 @_13858_/Y A1 sync_on_halt_b}
                                  takes @_13858_/Y} \
    {name token_capture kind mux2 pins {S command_halt_b A0 @_12850_/X A1 command_halt_b} takes @_12850_/X}

# ---------------------------------------------------------------------------
# Reserved last entry (token FIFO, write side)
# ---------------------------------------------------------------------------

# One entry left is wr_ptr - freed_bin = 7. With d_i = wr_ptr[i] ^
# freed_bin[i] from the full-detect compare, it is d0 & (d1 ^ fb0) &
# !(d2 ^ !(fb0 | fb1)) & !(!d3 ^ !(fb0 | fb1 | fb2)), exact over all 256
# pointer pairs. The write is held there unless tx_token is 0x1m, by
# taking that case as full.
lappend eco_cells \
    {name borrow1_n    kind nor2  pins {A @u_sync_port.u_tx_fifo.freed_bin[0]$_DFF_PP0_/Q
                                        B @u_sync_port.u_tx_fifo.freed_bin[1]$_DFF_PP0_/Q}} \
    {name borrow1      kind inv   pins {A borrow1_n}} \
    {name borrow2_n    kind nor2  pins {A borrow1 B @u_sync_port.u_tx_fifo.freed_bin[2]$_DFF_PP0_/Q}} \
    {name used1        kind xor2  pins {A @_12824_/Y B @u_sync_port.u_tx_fifo.freed_bin[0]$_DFF_PP0_/Q}} \
    {name used2_n      kind xor2  pins {A @_12826_/Y B borrow1_n}} \
    {name used3        kind xor2  pins {A @_12820_/Y B borrow2_n}} \
    {name used_high    kind nor2  pins {A used2_n B used3}} \
    {name used_low_n   kind nand2 pins {A @_12822_/Y B used1}} \
    {name token_high_n kind nor2  pins {A @u_sync_ctrl.tx_token[7]$_DFFE_PP0P_/Q
                                        B @u_sync_ctrl.tx_token[6]$_DFFE_PP0P_/Q}} \
    {name token_bit4_n kind inv   pins {A @u_sync_ctrl.tx_token[4]$_DFFE_PP0P_/Q}} \
    {name token_low_n  kind nor2  pins {A @u_sync_ctrl.tx_token[5]$_DFFE_PP0P_/Q B token_bit4_n}} \
    {name other_token  kind nand2 pins {A token_high_n B token_low_n}} \
    {name reserve_n    kind nand2 pins {A used_high B other_token}} \
    {name last_entry   kind nor2  pins {A used_low_n B reserve_n}} \
    {name tx_full      kind mux2  pins {S last_entry A0 @_12827_/Y A1 last_entry} takes @_12827_/Y}

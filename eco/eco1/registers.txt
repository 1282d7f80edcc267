# Registers whose next state the RTL patch changes

# Active operation, loaded from the offer instead of the slot
u_bank_seq.act_*

# Clears registered when an operation becomes active
u_bank_seq.clear_*

# Operation slot, left empty when the sequencer takes the handed operation at once
u_stack_ctrl.op_valid

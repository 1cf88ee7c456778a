# Timing ECO repair

# Size and buffer without moving the cells that stay, and pad only the ends that miss hold
# Without -hold_missed_only the repair also padded the ends that met the margin: 938 buffers for three ends that missed it on the lane.
repair_timing -setup -setup_margin $eco_setup_target -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -skip_cell_moves -skip_last_gasp
repair_timing -hold -hold_margin $eco_hold_target -hold_missed_only

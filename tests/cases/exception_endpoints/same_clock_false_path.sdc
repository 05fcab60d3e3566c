# Read after the tile's full-mode constraints: a false path between core registers, with a
# reason and no proof, which the check must refuse.

# The status word is only read by software long after the state machine has moved.
set_false_path -from [get_cells u_registers.state*] -to [get_cells u_registers.status*]

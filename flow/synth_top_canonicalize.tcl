# slang gives each black-box tile the tile's loop variable as a parameter,
# which OpenSTA's netlist reader rejects, so it is taken off again.
setparam -unset p t:gemm_tile

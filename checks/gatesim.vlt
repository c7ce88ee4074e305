`verilator_config

// The tile is verilated once as a model of its own and placed 16 times, so
// the top's model holds only its own cells.
hier_block -module "gemm_tile"

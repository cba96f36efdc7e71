// Sizing of the engine

// Fold lanes per partition, 8 to 16 and even
`ifndef INA_FOLD_LANES
`define INA_FOLD_LANES 16
`endif

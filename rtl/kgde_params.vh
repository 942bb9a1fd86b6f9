// Kyoto-GDE sizing
`ifndef KGDE_PARAMS_VH
`define KGDE_PARAMS_VH

// Set once here, never at an instance
`define KGDE_CORRELATORS 1

`define KGDE_EQ_SCAN_CHAINS 6
`define KGDE_TOP_SCAN_CHAINS 31

`endif

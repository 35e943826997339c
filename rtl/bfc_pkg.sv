// Shared sizing parameters of the core.
`ifndef BFC_MAC_UNITS
`define BFC_MAC_UNITS 8
`endif

package bfc_pkg;

  localparam int MAC_UNITS = `BFC_MAC_UNITS;       // multiply-accumulate units per tile, 6 to 10
  localparam int SET_INTERVAL = (30 + MAC_UNITS - 1) / MAC_UNITS;

endpackage

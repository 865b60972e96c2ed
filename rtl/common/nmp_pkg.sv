// Engine-wide parameters

`ifndef NMP_LANES
`define NMP_LANES 16
`endif

package nmp_pkg;

  // Lanes per partition, 8 or 16; a build for 8 lanes defines NMP_LANES
  localparam int LANES = `NMP_LANES;

endpackage

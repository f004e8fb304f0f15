// fields of the configuration ring that only the top's ring and configuration logic read
package hmp_cfg_pkg;
  import hmp_pkg::*;

  localparam int SHADOW_W = ROWS_CODE_W + 1;
  localparam int SOF_CLEAR_BIT = 5;

endpackage

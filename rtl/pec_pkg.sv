// Powellite-EC shared sizes and types
package pec_pkg;

  localparam int LANES = 4;
  localparam int REFLECTION_LANES = LANES - 1;

  localparam int SAMPLE_WIDTH = 24;
  localparam int COMPONENT_WIDTH = 12;
  localparam int COEFF_WIDTH = 16;
  localparam int ACTIVITY_WIDTH = 16;

  localparam int LAGS = 1024;
  localparam int LAG_WIDTH = 10;
  localparam int TAPS = 8;
  localparam int GROUPS = LAGS / TAPS;

  localparam int FRAME_CYCLES = 8;
  localparam int INIT_CYCLES = 256;

  localparam int SHIFT_WIDTH = 5;
  localparam int ENERGY_WIDTH = 20;

  localparam int LEG_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 8;
  localparam int SCAN_CHAINS = 4 * LEG_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage

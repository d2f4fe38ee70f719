// =====================================================================
// sensor_stim_pkg.sv
// Sensor codes set by the testbench
// =====================================================================

package sensor_stim_pkg;

  // Codes the sensor model reports while enabled
  logic [9:0] temperature_code = 10'd0;
  logic [5:0] droop_code       = 6'd0;

  // Inputs last seen at the sensor pins
  logic       seen_enable    = 1'b0;
  logic [7:0] seen_trim      = 8'd0;
  logic [5:0] seen_threshold = 6'd0;

endpackage

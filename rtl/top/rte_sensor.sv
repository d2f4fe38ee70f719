// =====================================================================
// rte_sensor.sv
// Droop and thermal sensor macro, port stub
// =====================================================================

module rte_sensor (
  input  logic       clk,
  input  logic       en,
  input  logic [7:0] trim,
  input  logic [5:0] threshold,
  output logic [9:0] temperature,
  output logic [5:0] droop,
  output logic       alarm
);

endmodule

// =====================================================================
// sensor_model.sv
// Four-state model of the droop and thermal sensor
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

  // Fixed codes while enabled
  localparam logic [9:0] TEMPERATURE_CODE = 10'd300;
  localparam logic [5:0] DROOP_CODE       = 6'd12;

  always_ff @(posedge clk) begin
    if (en) begin
      temperature <= TEMPERATURE_CODE;
      droop       <= DROOP_CODE;
      alarm       <= DROOP_CODE >= threshold;
    end else begin
      temperature <= 10'd0;
      droop       <= 6'd0;
      alarm       <= 1'b0;
    end
  end

endmodule

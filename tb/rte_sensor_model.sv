// =====================================================================
// rte_sensor_model.sv
// Bench model of the droop and thermal sensor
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

  // Outputs registered on clk
  always_ff @(posedge clk) begin
    if (en) begin
      temperature <= sensor_stim_pkg::temperature_code;
      droop       <= sensor_stim_pkg::droop_code;
      alarm       <= sensor_stim_pkg::droop_code >= threshold;
    end else begin
      temperature <= 10'd0;
      droop       <= 6'd0;
      alarm       <= 1'b0;
    end
  end

  // Input pins seen by the bench
  always_ff @(posedge clk) begin
    sensor_stim_pkg::seen_enable    <= en;
    sensor_stim_pkg::seen_trim      <= trim;
    sensor_stim_pkg::seen_threshold <= threshold;
  end

endmodule

// =====================================================================
// rte_sensor_model.sv
// Behavioural sensor for the top smoke bench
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

  import top_bench_pkg::*;

  initial begin
    temperature = 10'd0;
    droop       = 6'd0;
    alarm       = 1'b0;
  end

  always @(posedge clk) begin
    if (en) begin
      temperature <= #0.22 sensor_temperature;
      droop       <= #0.22 sensor_droop;
      alarm       <= #0.22 sensor_droop >= threshold;
    end else begin
      temperature <= #0.22 10'd0;
      droop       <= #0.22 6'd0;
      alarm       <= #0.22 1'b0;
    end
  end

endmodule

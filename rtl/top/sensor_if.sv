// =====================================================================
// sensor_if.sv
// Sensor pin registers, alarm branch and status record
// =====================================================================

module sensor_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        sensor_enable,
  input  logic [7:0]  sensor_trim,
  input  logic [5:0]  sensor_threshold,
  output logic        pin_enable,
  output logic [7:0]  pin_trim,
  output logic [5:0]  pin_threshold,
  input  logic [9:0]  pin_temperature,
  input  logic [5:0]  pin_droop,
  input  logic        pin_alarm,
  output logic [7:0]  alarm,
  input  logic        status_request,
  input  logic        status_taken,
  output logic        status_valid,
  output logic [63:0] status_record,
  output logic        status_busy
);

  localparam logic [7:0] TRIM_RESET      = 8'h80;
  localparam logic [5:0] THRESHOLD_RESET = 6'h20;

  // Sensor input registers
  logic       enable_q;
  logic [7:0] trim_q;
  logic [5:0] threshold_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q    <= 1'b0;
      trim_q      <= TRIM_RESET;
      threshold_q <= THRESHOLD_RESET;
    end else begin
      enable_q    <= sensor_enable;
      trim_q      <= sensor_trim;
      threshold_q <= sensor_threshold;
    end
  end

  // The hold sits after the registers because scan shift moves their contents.
  assign pin_enable    = scan_mode ? 1'b0 : enable_q;
  assign pin_trim      = scan_mode ? TRIM_RESET : trim_q;
  assign pin_threshold = scan_mode ? THRESHOLD_RESET : threshold_q;

  // Output capture
  logic [9:0] temperature_q;
  logic [5:0] droop_q;
  logic       alarm_q;

  always_ff @(posedge clk) begin
    temperature_q <= pin_temperature;
    droop_q       <= pin_droop;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alarm_q <= 1'b0;
    end else begin
      alarm_q <= pin_alarm;
    end
  end

  // One branch register for each partition, which the layout sets
  // beside that partition's alarm pin. The copies are equal, so each is
  // kept, or synthesis would merge them into one register.
  for (genvar part = 0; part < 8; part++) begin : g_alarm
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        alarm[part] <= 1'b0;
      end else begin
        alarm[part] <= alarm_q;
      end
    end
  end

  // Status record
  logic       status_pending_q;
  logic [1:0] status_age_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_pending_q <= 1'b0;
      status_age_q     <= 2'd0;
    end else if (status_request) begin
      status_pending_q <= 1'b1;
      status_age_q     <= 2'd0;
    end else if (status_taken) begin
      status_pending_q <= 1'b0;
    end else if (status_pending_q && status_age_q != 2'd2) begin
      status_age_q <= status_age_q + 2'd1;
    end
  end

  // The record waits two cycles so that a sensor enabled by the write just before has answered.
  assign status_valid = status_pending_q && status_age_q == 2'd2;
  assign status_busy  = status_pending_q;

  always_comb begin
    status_record         = 64'd0;
    status_record[63:60]  = 4'd3;
    status_record[17]     = sensor_enable;
    if (sensor_enable) begin
      status_record[9:0]   = temperature_q;
      status_record[15:10] = droop_q;
      status_record[16]    = alarm_q;
    end
  end

endmodule

// =====================================================================
// cfg_regs.sv
// Configuration registers written from the ray port
// =====================================================================

module cfg_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_valid,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  output logic [31:0] root_pointer,
  output logic [2:0]  max_visits,
  output logic        sensor_enable,
  output logic [7:0]  sensor_trim,
  output logic [5:0]  sensor_threshold
);

  localparam logic [7:0]  ADDRESS_ROOT_PTR   = 8'h00;
  localparam logic [7:0]  ADDRESS_MAX_VISITS = 8'h02;
  localparam logic [7:0]  ADDRESS_SENSOR     = 8'h03;
  localparam logic [2:0]  MAX_VISITS_FULL    = 3'd4;

  // Relay stage: the write is registered once before its decode, so
  // that the wire from the intake in the south strip to the registers
  // beside the scheduler ends at a register halfway. A write thus takes
  // effect two cycles after it leaves the intake, within the intake's
  // ready hold, so that it still takes effect for the record that follows
  // it (interface, section 4). BATCH_SIZE is kept in the intake, its one
  // reader.
  logic        relay_valid;
  logic [7:0]  relay_address;
  logic [31:0] relay_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      relay_valid <= 1'b0;
    end else begin
      relay_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      relay_address <= write_address;
      relay_data    <= write_data;
    end
  end

  // Clamped field value
  logic [2:0] written_visits;

  always_comb begin
    written_visits = relay_data[2:0];
    if (relay_data[2:0] == 3'd0 || relay_data[2:0] > MAX_VISITS_FULL) begin
      written_visits = MAX_VISITS_FULL;
    end
  end

  // Register file
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_pointer     <= 32'd0;
      max_visits       <= MAX_VISITS_FULL;
      sensor_enable    <= 1'b0;
      sensor_trim      <= 8'h80;
      sensor_threshold <= 6'h20;
    end else if (relay_valid) begin
      case (relay_address)
        ADDRESS_ROOT_PTR: begin
          root_pointer <= relay_data;
        end
        ADDRESS_MAX_VISITS: begin
          max_visits <= written_visits;
        end
        ADDRESS_SENSOR: begin
          sensor_enable    <= relay_data[0];
          sensor_trim      <= relay_data[15:8];
          sensor_threshold <= relay_data[21:16];
        end
        default: begin
        end
      endcase
    end
  end

endmodule

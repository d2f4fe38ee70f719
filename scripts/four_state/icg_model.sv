// =====================================================================
// icg_model.sv
// Four-state model of the ASAP7 clock gate cell
// =====================================================================

// The kit's model reaches its clock only through the delayed nets of
// its timing checks, which Icarus leaves undriven, so this one takes
// the latch and gate straight from the cell's function.
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable_latch = ENA | SE;
    end else if (CLK !== 1'b1) begin
      enable_latch = 1'bx;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

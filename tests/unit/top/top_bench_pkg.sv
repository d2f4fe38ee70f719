// =====================================================================
// top_bench_pkg.sv
// Shared state and box test of the top smoke bench
// =====================================================================

package top_bench_pkg;

  // Partition stand-in refusals still to give
  int refuse_offers = 0;

  // Sensor model readings
  logic [9:0] sensor_temperature = 10'd0;
  logic [5:0] sensor_droop       = 6'd0;

  // fp32 conversions through binary64, since the simulator's shortreal is not binary32
  function automatic real fp32(input logic [31:0] bits);
    real magnitude;
    if (bits[30:23] == 8'hff) begin
      magnitude = 1.0e300 * 1.0e300;
    end else if (bits[30:23] == 8'h00) begin
      magnitude = real'(bits[22:0]) * 2.0 ** -149.0;
    end else begin
      magnitude = (1.0 + real'(bits[22:0]) / 8388608.0) * 2.0 ** (real'(bits[30:23]) - 127.0);
    end
    return bits[31] ? -magnitude : magnitude;
  endfunction

  // Exact for the normal values that the bench uses
  function automatic logic [31:0] to_fp32(input real value);
    logic [63:0] bits;
    bits = $realtobits(value);
    if (value == 0.0) begin
      return {bits[63], 31'd0};
    end
    return {bits[63], 8'(int'(bits[62:52]) - 1023 + 127), bits[51:29]};
  endfunction

  // Exact slab test. The scenes keep every ray far from every plane, so the
  // reduced-precision test agrees with it.
  function automatic bit child_hit(input logic [251:0] ray, input logic [447:0] node, input int c);
    logic [1:0]  kind;
    logic [31:0] inverse_bits;
    real         origin;
    real         inverse;
    real         base;
    real         scale;
    real         low;
    real         high;
    real         t_low;
    real         t_high;
    real         t_near;
    real         t_far;
    kind = node[312 + 2*c +: 2];
    if (kind != 2'd1 && kind != 2'd2) begin
      return 1'b0;
    end
    t_near = 0.0;
    t_far  = fp32(ray[223:192]);
    for (int a = 0; a < 3; a++) begin
      origin       = fp32(ray[32*a +: 32]);
      inverse_bits = ray[96 + 32*a +: 32];
      base         = fp32(node[32*a +: 32]);
      scale        = 2.0 ** (real'(node[96 + 8*a +: 8]) - 127.0);
      low          = base + scale * real'(node[120 + 48*c + 8*a +: 8]);
      high         = base + scale * real'(node[120 + 48*c + 24 + 8*a +: 8]);
      if (inverse_bits[30:23] == 8'hff) begin
        if (origin < low || origin > high) begin
          return 1'b0;
        end
      end else begin
        inverse = fp32(inverse_bits);
        t_low   = (low - origin) * inverse;
        t_high  = (high - origin) * inverse;
        if (t_low > t_high) begin
          real swap;
          swap   = t_low;
          t_low  = t_high;
          t_high = swap;
        end
        if (t_low > t_near) begin
          t_near = t_low;
        end
        if (t_high < t_far) begin
          t_far = t_high;
        end
      end
    end
    return t_near <= t_far;
  endfunction

endpackage

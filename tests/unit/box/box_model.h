// =====================================================================
// box_model.h
// Exact reference model of the RP box test
// =====================================================================

#pragma once

#include <boost/multiprecision/cpp_int.hpp>
#include <cstdint>
#include <stdexcept>

namespace box_model {

using boost::multiprecision::cpp_int;

// Every finite value is an integer count of 2^-SCALE. The finest quantum
// reached is 2^-286 (an RP unit times an fp32 subnormal unit).
constexpr int SCALE = 320;

struct Value {
  int     infinite = 0;     // +1, -1 or 0
  bool    undefined = false; // opposite infinities added
  cpp_int count = 0;
};

inline int sign_of(const Value &value) {
  if (value.infinite != 0) {
    return value.infinite;
  }
  return value.count > 0 ? 1 : (value.count < 0 ? -1 : 0);
}

inline Value from_scaled(const cpp_int &mantissa, int exponent) {
  Value value;
  value.count = mantissa << (exponent + SCALE);
  return value;
}

inline Value from_fp32(uint32_t bits) {
  uint32_t exponent = (bits >> 23) & 0xff;
  uint32_t fraction = bits & 0x7fffff;
  bool     negative = bits >> 31;
  Value    value;
  if (exponent == 255) {
    value.infinite = negative ? -1 : 1;
    return value;
  }
  cpp_int mantissa = exponent ? (fraction | 0x800000u) : fraction;
  value = from_scaled(mantissa, exponent ? int(exponent) - 150 : -149);
  if (negative) {
    value.count = -value.count;
  }
  return value;
}

inline Value from_rp(uint32_t bits) {
  uint32_t exponent = (bits >> 11) & 0xff;
  uint32_t fraction = bits & 0x7ff;
  bool     negative = (bits >> 19) & 1;
  Value    value;
  if (exponent == 255) {
    value.infinite = negative ? -1 : 1;
    return value;
  }
  if (exponent == 0) {
    return value;
  }
  value = from_scaled(cpp_int(fraction | 0x800u), int(exponent) - 127 - 11);
  if (negative) {
    value.count = -value.count;
  }
  return value;
}

// Product, with zero times infinity giving zero
inline Value multiply(const Value &a, const Value &b) {
  Value product;
  int   sign = sign_of(a) * sign_of(b);
  if (sign == 0) {
    return product;
  }
  if (a.infinite != 0 || b.infinite != 0) {
    product.infinite = sign;
    return product;
  }
  cpp_int full = abs(a.count) * abs(b.count);
  product.count = full >> SCALE;
  if ((product.count << SCALE) != full) {
    throw std::runtime_error("product below the model's quantum");
  }
  if (sign < 0) {
    product.count = -product.count;
  }
  return product;
}

inline Value add(const Value &a, const Value &b) {
  Value sum;
  if (a.infinite != 0 && b.infinite != 0 && a.infinite != b.infinite) {
    sum.undefined = true;
    return sum;
  }
  if (a.infinite != 0) {
    return a;
  }
  if (b.infinite != 0) {
    return b;
  }
  sum.count = a.count + b.count;
  return sum;
}

inline Value negate(Value value) {
  value.infinite = -value.infinite;
  value.count = -value.count;
  return value;
}

// RD (toward_positive false) or RU (true) to RP, as the interface states it
inline uint32_t round_rp(const Value &value, bool toward_positive) {
  const uint32_t infinity = 0xffu << 11;
  const uint32_t maxf = (0xfeu << 11) | 0x7ffu;
  const uint32_t least = 1u << 11;
  if (value.undefined) {
    return toward_positive ? infinity : (1u << 19) | infinity;
  }
  if (value.infinite != 0) {
    return (value.infinite < 0 ? (1u << 19) : 0u) | infinity;
  }
  if (value.count == 0) {
    return 0;
  }
  bool     negative = value.count < 0;
  uint32_t sign_bit = negative ? (1u << 19) : 0u;
  cpp_int  magnitude = negative ? cpp_int(-value.count) : value.count;
  bool     up = toward_positive != negative;
  int      top = int(msb(magnitude));
  int      exponent = top - SCALE + 127;
  if (exponent >= 255) {
    return sign_bit | (up ? infinity : maxf);
  }
  if (exponent < 1) {
    return up ? (sign_bit | least) : 0u;
  }
  int      shift = top - 11;
  cpp_int  kept = magnitude >> shift;
  bool     exact = (kept << shift) == magnitude;
  uint32_t significand = kept.convert_to<uint32_t>();
  if (up && !exact) {
    significand += 1;
    if (significand == 4096) {
      significand = 2048;
      exponent += 1;
    }
  }
  if (exponent >= 255) {
    return sign_bit | infinity;
  }
  return sign_bit | (uint32_t(exponent) << 11) | (significand & 0x7ff);
}

inline uint32_t round_down(const Value &value) { return round_rp(value, false); }
inline uint32_t round_up(const Value &value) { return round_rp(value, true); }

// a <= b over the extended reals, zero unsigned
inline bool at_most(const Value &a, const Value &b) {
  if (a.infinite != 0 || b.infinite != 0) {
    if (a.infinite == b.infinite) {
      return true;
    }
    return a.infinite == -1 || b.infinite == 1;
  }
  return a.count <= b.count;
}

struct Setup {
  uint32_t off_lo[3];
  uint32_t off_hi[3];
  uint32_t sc_lo[3];
  uint32_t sc_hi[3];
  bool     inf[3];
  bool     neg[3];
  uint32_t tmax_hi;
};

// Section "Per ray and node"
inline Setup box_setup(const uint32_t origin[3], const uint32_t inverse[3], uint32_t tmax,
                       const uint32_t node_origin[3], const uint8_t scale[3]) {
  Setup setup;
  for (int axis = 0; axis < 3; axis++) {
    bool  negative = inverse[axis] >> 31;
    bool  infinite = ((inverse[axis] >> 23) & 0xff) == 255;
    Value direction = infinite ? from_scaled(cpp_int(1), 0) : from_fp32(inverse[axis]);
    if (infinite && negative) {
      direction = negate(direction);
    }
    Value difference = add(from_fp32(node_origin[axis]), negate(from_fp32(origin[axis])));
    Value low = from_rp(round_down(difference));
    Value high = from_rp(round_up(difference));
    Value scale_value = from_scaled(cpp_int(1), int(scale[axis]) - 127);
    setup.inf[axis] = infinite;
    setup.neg[axis] = negative;
    if (!negative) {
      setup.off_lo[axis] = round_down(multiply(low, direction));
      setup.off_hi[axis] = round_up(multiply(high, direction));
    } else {
      setup.off_lo[axis] = round_down(multiply(high, direction));
      setup.off_hi[axis] = round_up(multiply(low, direction));
    }
    setup.sc_lo[axis] = round_down(multiply(scale_value, direction));
    setup.sc_hi[axis] = round_up(multiply(scale_value, direction));
  }
  setup.tmax_hi = round_up(from_fp32(tmax));
  return setup;
}

// Section "Per ray and child"
inline bool box_test(const Setup &setup, uint64_t planes, unsigned child_type) {
  Value near = Value();
  Value far = from_rp(setup.tmax_hi);
  bool  rejected = false;
  for (int axis = 0; axis < 3; axis++) {
    unsigned low_plane = (planes >> (8 * axis)) & 0xff;
    unsigned high_plane = (planes >> (8 * axis + 24)) & 0xff;
    unsigned plane_near = setup.neg[axis] ? high_plane : low_plane;
    unsigned plane_far = setup.neg[axis] ? low_plane : high_plane;
    Value    distance_near = from_rp(round_down(multiply(from_scaled(cpp_int(plane_near), 0), from_rp(setup.sc_lo[axis]))));
    Value    distance_far = from_rp(round_up(multiply(from_scaled(cpp_int(plane_far), 0), from_rp(setup.sc_hi[axis]))));
    Value    entry = from_rp(round_down(add(from_rp(setup.off_lo[axis]), distance_near)));
    Value    exit = from_rp(round_up(add(from_rp(setup.off_hi[axis]), distance_far)));
    if (setup.inf[axis]) {
      if (!(at_most(entry, Value()) && at_most(Value(), exit))) {
        rejected = true;
      }
      continue;
    }
    if (!at_most(entry, near)) {
      near = entry;
    }
    if (!at_most(far, exit)) {
      far = exit;
    }
  }
  bool child = child_type == 1 || child_type == 2;
  return child && !rejected && at_most(near, far);
}

}  // namespace box_model

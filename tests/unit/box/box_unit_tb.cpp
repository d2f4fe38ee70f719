// =====================================================================
// box_unit_tb.cpp
// Random and directed check of box setup and box test
// =====================================================================

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <random>
#include <string>

#include "Vbox_unit_top.h"
#include "Vbox_unit_top_box_unit_top.h"
#include "box_model.h"
#include "verilated.h"

namespace {

using box_model::Setup;

// Vector classes
enum Kind {
  KIND_REALISTIC,
  KIND_RANDOM_BITS,
  KIND_SPECIAL,
  KIND_PARALLEL,
  KIND_TOUCH,
  KIND_HUGE_INVERSE,
  KIND_SUBNORMAL,
  KIND_COUNT
};

const char *kind_names[KIND_COUNT] = {"realistic", "random bits", "special values", "axis-parallel",
                                      "exact touch", "huge inverse", "subnormal"};

struct Ray {
  uint32_t origin[3];
  uint32_t inverse[3];
  uint32_t tmax;
  uint32_t node_origin[3];
  uint8_t  scale[3];
};

struct Child {
  Setup    setup;
  uint64_t planes;
  unsigned child_type;
};

std::mt19937_64 generator;

uint64_t random_bits() { return generator(); }
unsigned random_below(unsigned limit) { return unsigned(generator() % limit); }
double   random_unit() { return double(generator() >> 11) * (1.0 / 9007199254740992.0); }

uint32_t bits_of(float value) {
  uint32_t bits;
  std::memcpy(&bits, &value, 4);
  return bits;
}

float float_of(uint32_t bits) {
  float value;
  std::memcpy(&value, &bits, 4);
  return value;
}

bool finite_bits(uint32_t bits) { return ((bits >> 23) & 0xff) != 255; }

// Special fp32 encodings
uint32_t special_fp32(bool allow_infinite) {
  static const uint32_t table[] = {
      0x00000000, 0x80000000, 0x00000001, 0x80000001, 0x007fffff, 0x807fffff, 0x00400000,
      0x00800000, 0x80800000, 0x00800001, 0x3f800000, 0xbf800000, 0x3f7fffff, 0x3f800001,
      0x7f7fffff, 0xff7fffff, 0x7f000000, 0x7f7ff000, 0x7f7fefff, 0x7f7ff001, 0x00000800,
      0x00fff000, 0x3ffff800, 0x3ffff7ff, 0x4b000000, 0x33800000, 0x7f800000, 0xff800000,
      0x7fc00000, 0xffc00000, 0x7f800001, 0xff812345};
  const unsigned finite_count = 26;
  unsigned       count = allow_infinite ? sizeof(table) / sizeof(table[0]) : finite_count;
  uint32_t       value = table[random_below(count)];
  if (random_below(4) == 0 && finite_bits(value)) {
    value ^= uint32_t(random_bits() & 0xfff);
  }
  return value;
}

uint32_t random_fp32(bool allow_infinite) {
  uint32_t value = uint32_t(random_bits());
  if (!allow_infinite && !finite_bits(value)) {
    value &= 0xbfffffff;
  }
  return value;
}

uint32_t subnormal_fp32() {
  uint32_t value = uint32_t(random_bits()) & 0x807fffff;
  if (random_below(3) == 0) {
    value &= 0x800000ff;
  }
  return value;
}

float random_direction_component() {
  switch (random_below(8)) {
    case 0: return 0.0f;
    case 1: return -0.0f;
    case 2: return float((random_unit() - 0.5) * 1e-6);
    default: return float(random_unit() * 2.0 - 1.0);
  }
}

uint32_t inverse_of(float direction) {
  return bits_of(1.0f / direction);
}

uint32_t infinite_inverse() {
  static const uint32_t table[] = {0x7f800000, 0xff800000, 0x7fc00000, 0xffc00000, 0x7f800001, 0xffffffff};
  return table[random_below(6)];
}

uint32_t random_tmax(float typical) {
  switch (random_below(10)) {
    case 0: return 0x7f800000;
    case 1: return bits_of(-typical * float(random_unit()));
    case 2: return 0;
    case 3: return random_below(2) ? 0x7fc00000 : 0xff800000;
    default: return bits_of(typical * float(random_unit() * 40.0));
  }
}

// Realistic ray aimed near a box of the node
Ray realistic_ray(uint64_t planes) {
  Ray   ray;
  int   magnitude = int(random_below(24)) - 8;
  float extent = std::ldexp(1.0f, magnitude);
  float direction[3];
  float length = 0.0f;
  for (int axis = 0; axis < 3; axis++) {
    float    node = float((random_unit() * 2.0 - 1.0) * std::ldexp(1.0, int(random_below(20)) - 4));
    int      scale_exponent = magnitude - 8 + int(random_below(3)) - 1;
    float    step = std::ldexp(1.0f, scale_exponent);
    unsigned low = (planes >> (8 * axis)) & 0xff;
    unsigned high = (planes >> (8 * axis + 24)) & 0xff;
    float    target = node + step * (float(low) + float(random_unit() * 1.2 - 0.1) * float(int(high) - int(low)));
    float    origin = node + extent * float(random_unit() * 6.0 - 2.5);
    ray.node_origin[axis] = bits_of(node);
    ray.scale[axis] = uint8_t(127 + scale_exponent);
    ray.origin[axis] = bits_of(origin);
    direction[axis] = target - origin;
    length += direction[axis] * direction[axis];
  }
  length = std::sqrt(length);
  for (int axis = 0; axis < 3; axis++) {
    float component = length > 0.0f ? direction[axis] / length : 0.0f;
    if (random_below(10) == 0) {
      component = random_direction_component();
    }
    ray.inverse[axis] = inverse_of(component);
  }
  ray.tmax = random_tmax(extent * 4.0f);
  return ray;
}

// Axis-parallel rays with the origin on a plane, inside or outside
Ray parallel_ray(uint64_t &planes) {
  Ray ray = realistic_ray(planes);
  int count = 1 + int(random_below(2));
  for (int index = 0; index < count; index++) {
    int      axis = int(random_below(3));
    int      scale_exponent = int(random_below(12)) - 6;
    float    node = float(int(random_below(2001)) - 1000) * 0.25f;
    unsigned low = random_below(200);
    unsigned high = low + random_below(56);
    float    step = std::ldexp(1.0f, scale_exponent);
    float    position;
    switch (random_below(5)) {
      case 0: position = float(low); break;
      case 1: position = float(high); break;
      case 2: position = float(low + random_below(high - low + 1)); break;
      case 3: position = float(low) - 1.0f - float(random_below(4)); break;
      default: position = float(high) + 1.0f + float(random_below(4)); break;
    }
    if (random_below(4) == 0) {
      position += random_below(2) ? 0.5f : -0.5f;
    }
    ray.node_origin[axis] = bits_of(node);
    ray.scale[axis] = uint8_t(127 + scale_exponent);
    ray.origin[axis] = bits_of(node + step * position);
    ray.inverse[axis] = infinite_inverse();
    planes &= ~((0xffull << (8 * axis)) | (0xffull << (8 * axis + 24)));
    planes |= (uint64_t(low) << (8 * axis)) | (uint64_t(high) << (8 * axis + 24));
  }
  return ray;
}

// Integer rays whose entry on one axis equals the exit on another
Ray touch_ray(uint64_t &planes) {
  Ray ray;
  int touch = 4 + int(random_below(40));
  int enter_axis = int(random_below(3));
  int leave_axis = (enter_axis + 1 + int(random_below(2))) % 3;
  int nudge = random_below(3) == 0 ? (random_below(2) ? 1 : -1) : 0;
  planes = 0;
  for (int axis = 0; axis < 3; axis++) {
    int direction = random_below(2) ? 1 : -1;
    int origin = 100 + int(random_below(16));
    int at_touch = origin + direction * touch;
    int low;
    int high;
    if (axis == enter_axis) {
      low = direction > 0 ? at_touch + nudge : at_touch - 5 - int(random_below(20));
      high = direction > 0 ? at_touch + 5 + int(random_below(20)) : at_touch - nudge;
    } else if (axis == leave_axis) {
      low = direction > 0 ? at_touch - 5 - int(random_below(20)) : at_touch;
      high = direction > 0 ? at_touch : at_touch + 5 + int(random_below(20));
    } else {
      low = at_touch - 2 - int(random_below(8));
      high = at_touch + 2 + int(random_below(8));
    }
    ray.origin[axis] = bits_of(float(origin));
    ray.node_origin[axis] = 0;
    ray.scale[axis] = 127;
    ray.inverse[axis] = bits_of(float(direction));
    planes |= (uint64_t(low & 0xff) << (8 * axis)) | (uint64_t(high & 0xff) << (8 * axis + 24));
  }
  ray.tmax = random_below(4) ? bits_of(float(touch + int(random_below(3)) - 1)) : 0x7f800000;
  return ray;
}

uint32_t random_rp() {
  uint32_t sign = uint32_t(random_bits() & 1) << 19;
  uint32_t exponent;
  switch (random_below(8)) {
    case 0: return 0;
    case 1: return sign | (0xffu << 11);
    case 2: exponent = 1 + random_below(4); break;
    case 3: exponent = 250 + random_below(5); break;
    default: exponent = 100 + random_below(55); break;
  }
  return sign | (exponent << 11) | uint32_t(random_bits() & 0x7ff);
}

uint64_t random_planes() {
  uint64_t planes = random_bits() & 0xffffffffffffull;
  if (random_below(2)) {
    for (int axis = 0; axis < 3; axis++) {
      unsigned low = (planes >> (8 * axis)) & 0xff;
      unsigned high = (planes >> (8 * axis + 24)) & 0xff;
      if (low > high) {
        planes &= ~((0xffull << (8 * axis)) | (0xffull << (8 * axis + 24)));
        planes |= (uint64_t(high) << (8 * axis)) | (uint64_t(low) << (8 * axis + 24));
      }
    }
  }
  if (random_below(8) == 0) {
    planes &= ~(0xffull << (8 * random_below(6)));
  }
  return planes;
}

Ray make_ray(Kind kind, uint64_t &planes) {
  Ray ray = realistic_ray(planes);
  switch (kind) {
    case KIND_RANDOM_BITS:
      for (int axis = 0; axis < 3; axis++) {
        ray.origin[axis] = random_fp32(false);
        ray.node_origin[axis] = random_fp32(false);
        ray.inverse[axis] = random_fp32(true);
        ray.scale[axis] = uint8_t(random_bits());
      }
      ray.tmax = random_fp32(true);
      break;
    case KIND_SPECIAL:
      for (int axis = 0; axis < 3; axis++) {
        if (random_below(2)) ray.origin[axis] = special_fp32(false);
        if (random_below(2)) ray.node_origin[axis] = special_fp32(false);
        if (random_below(2)) ray.inverse[axis] = special_fp32(true);
        if (random_below(3) == 0) ray.scale[axis] = random_below(2) ? uint8_t(random_below(4)) : uint8_t(252 + random_below(4));
      }
      if (random_below(2)) ray.tmax = special_fp32(true);
      break;
    case KIND_PARALLEL:
      ray = parallel_ray(planes);
      break;
    case KIND_TOUCH:
      ray = touch_ray(planes);
      break;
    case KIND_HUGE_INVERSE:
      for (int axis = 0; axis < 3; axis++) {
        if (random_below(2)) {
          ray.inverse[axis] = (uint32_t(random_bits() & 1) << 31) | (uint32_t(240 + random_below(15)) << 23) | uint32_t(random_bits() & 0x7fffff);
          ray.scale[axis] = uint8_t(200 + random_below(56));
        }
      }
      break;
    case KIND_SUBNORMAL:
      for (int axis = 0; axis < 3; axis++) {
        if (random_below(2)) ray.origin[axis] = subnormal_fp32();
        if (random_below(2)) ray.node_origin[axis] = subnormal_fp32();
        if (random_below(2)) {
          ray.inverse[axis] = subnormal_fp32();
          ray.scale[axis] = uint8_t(random_bits());
        }
      }
      if (random_below(2)) ray.tmax = subnormal_fp32();
      break;
    default:
      break;
  }
  return ray;
}

// Zero plane against an infinite scale
void force_zero_plane_infinite_scale(Child &child) {
  int axis = int(random_below(3));
  child.setup.sc_lo[axis] = (1u << 19) | (0xffu << 11);
  child.setup.neg[axis] = true;
  child.planes &= ~(0xffull << (8 * axis + 24));
}

void set_wide(VlWide<3> &port, const uint32_t words[3]) {
  for (int index = 0; index < 3; index++) {
    port[index] = words[index];
  }
}

uint64_t pack_three(const uint32_t values[3]) {
  return uint64_t(values[0]) | (uint64_t(values[1]) << 20) | (uint64_t(values[2]) << 40);
}

uint32_t pack_flags(const bool values[3]) {
  return uint32_t(values[0]) | (uint32_t(values[1]) << 1) | (uint32_t(values[2]) << 2);
}

// Pipeline depths of box_pkg
constexpr int SETUP_STAGES = Vbox_unit_top_box_unit_top::SETUP_STAGES;
constexpr int OFFSET_STAGES = Vbox_unit_top_box_unit_top::OFFSET_STAGES;
constexpr int TEST_STAGES = Vbox_unit_top_box_unit_top::TEST_STAGES;

struct Expected {
  bool     setup_valid;
  Ray      ray;
  Setup    setup;
  uint16_t setup_side;
  bool     test_valid;
  Child    child;
  bool     hit;
  uint16_t test_side;
  Kind     kind;
};

}  // namespace

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  long     vectors = argc > 1 ? std::atol(argv[1]) : 300000;
  uint64_t seed = argc > 2 ? std::strtoull(argv[2], nullptr, 0) : 1;
  generator.seed(seed);

  Vbox_unit_top top;
  top.clk = 0;
  top.rst_n = 0;
  top.setup_valid = 0;
  top.test_valid = 0;
  top.eval();

  std::deque<Expected> history;
  bool                 setup_stage[OFFSET_STAGES] = {};
  bool                 test_stage[TEST_STAGES] = {};
  uint64_t             late_off_lo = 0;
  uint64_t             late_off_hi = 0;
  long                 setup_checked = 0;
  long                 test_checked = 0;
  long                 setup_errors = 0;
  long                 test_errors = 0;
  long                 valid_errors = 0;
  long                 hits[KIND_COUNT] = {};
  long                 misses[KIND_COUNT] = {};
  long                 resets = 0;
  int                  reset_left = 8;
  long                 cycle = 0;
  long                 issued = 0;

  while (issued < vectors || cycle < 16) {
    // Reset in mid-traffic now and then
    if (reset_left == 0 && random_below(40000) == 0) {
      reset_left = 1 + int(random_below(4));
      resets++;
    }
    bool reset = reset_left > 0;
    if (reset_left > 0) {
      reset_left--;
    }

    Expected entry;
    entry.kind = Kind(random_below(KIND_COUNT));
    if (random_below(2)) {
      entry.kind = KIND_REALISTIC;
    }
    uint64_t planes = random_planes();
    entry.ray = make_ray(entry.kind, planes);
    entry.setup = box_model::box_setup(entry.ray.origin, entry.ray.inverse, entry.ray.tmax,
                                       entry.ray.node_origin, entry.ray.scale);
    entry.setup_valid = random_below(10) != 0 && issued < vectors;
    entry.setup_side = uint16_t(cycle);

    entry.child.setup = entry.setup;
    entry.child.planes = planes;
    entry.child.child_type = random_below(8) == 0 ? (random_below(2) ? 0 : 3) : 1 + random_below(2);
    if (random_below(10) == 0) {
      for (int axis = 0; axis < 3; axis++) {
        entry.child.setup.off_lo[axis] = random_rp();
        entry.child.setup.off_hi[axis] = random_rp();
        entry.child.setup.sc_lo[axis] = random_rp();
        entry.child.setup.sc_hi[axis] = random_rp();
        entry.child.setup.inf[axis] = random_below(4) == 0;
        entry.child.setup.neg[axis] = random_below(2);
      }
      entry.child.setup.tmax_hi = random_rp();
    }
    if (random_below(50) == 0) {
      force_zero_plane_infinite_scale(entry.child);
    }
    entry.hit = box_model::box_test(entry.child.setup, entry.child.planes, entry.child.child_type);
    entry.test_valid = random_below(10) != 0 && issued < vectors;
    entry.test_side = uint16_t(cycle ^ 0x5a5a);

    // Drive
    top.rst_n = !reset;
    top.setup_valid = entry.setup_valid;
    set_wide(top.ray_origin, entry.ray.origin);
    set_wide(top.ray_inv, entry.ray.inverse);
    set_wide(top.node_origin, entry.ray.node_origin);
    top.ray_tmax = entry.ray.tmax;
    top.node_scale = uint32_t(entry.ray.scale[0]) | (uint32_t(entry.ray.scale[1]) << 8) | (uint32_t(entry.ray.scale[2]) << 16);
    top.setup_side = entry.setup_side;
    top.test_valid = entry.test_valid;
    top.off_lo = late_off_lo;
    top.off_hi = late_off_hi;
    top.sc_lo = pack_three(entry.child.setup.sc_lo);
    top.sc_hi = pack_three(entry.child.setup.sc_hi);
    top.inf = pack_flags(entry.child.setup.inf);
    top.neg = pack_flags(entry.child.setup.neg);
    top.tmax_hi = entry.child.setup.tmax_hi;
    top.planes = entry.child.planes;
    top.ctype = entry.child.child_type;
    top.test_side = entry.test_side;
    if (entry.setup_valid || entry.test_valid) {
      issued++;
    }

    // Rising edge
    top.clk = 0;
    top.eval();
    top.clk = 1;
    top.eval();
    history.push_front(entry);
    if (history.size() > TEST_STAGES + 1) {
      history.pop_back();
    }

    // The offsets of a child follow its other inputs by one cycle
    late_off_lo = pack_three(entry.child.setup.off_lo);
    late_off_hi = pack_three(entry.child.setup.off_hi);

    // Valid pipelines, reset clears every stage
    for (int stage = OFFSET_STAGES - 1; stage > 0; stage--) {
      setup_stage[stage] = setup_stage[stage - 1] && !reset;
    }
    setup_stage[0] = entry.setup_valid && !reset;
    for (int stage = TEST_STAGES - 1; stage > 0; stage--) {
      test_stage[stage] = test_stage[stage - 1] && !reset;
    }
    test_stage[0] = entry.test_valid && !reset;

    if (bool(top.setup_out_valid) != setup_stage[SETUP_STAGES - 1] || bool(top.test_out_valid) != test_stage[TEST_STAGES - 1]) {
      if (valid_errors < 10) {
        std::printf("cycle %ld: valid mismatch setup %d/%d test %d/%d\n", cycle, top.setup_out_valid,
                    setup_stage[SETUP_STAGES - 1], top.test_out_valid, test_stage[TEST_STAGES - 1]);
      }
      valid_errors++;
    }

    // Box setup bounds, and offsets one cycle later
    bool bounds_due = setup_stage[SETUP_STAGES - 1];
    bool offsets_due = setup_stage[OFFSET_STAGES - 1];
    if (bounds_due || offsets_due) {
      const Expected &source = history[SETUP_STAGES - 1];
      const Expected &late = history[OFFSET_STAGES - 1];
      const Setup    &want = source.setup;
      bool            same = true;
      if (bounds_due) {
        same = same && top.setup_out_side == source.setup_side && top.setup_sc_lo == pack_three(want.sc_lo) &&
               top.setup_sc_hi == pack_three(want.sc_hi) && top.setup_inf == pack_flags(want.inf) &&
               top.setup_neg == pack_flags(want.neg) && top.setup_tmax_hi == want.tmax_hi;
      }
      if (offsets_due) {
        same = same && top.setup_off_lo == pack_three(late.setup.off_lo) && top.setup_off_hi == pack_three(late.setup.off_hi);
      }
      setup_checked++;
      if (!same) {
        if (setup_errors < 10) {
          std::printf("cycle %ld setup mismatch (%s, offsets of %s)\n", cycle, kind_names[source.kind], kind_names[late.kind]);
          for (int axis = 0; axis < 3; axis++) {
            std::printf("  axis %d: o %08x i %08x n %08x e %02x, offsets from o %08x i %08x n %08x\n", axis,
                        source.ray.origin[axis], source.ray.inverse[axis], source.ray.node_origin[axis],
                        source.ray.scale[axis], late.ray.origin[axis], late.ray.inverse[axis], late.ray.node_origin[axis]);
            std::printf("    off_lo %05x/%05x off_hi %05x/%05x sc_lo %05x/%05x sc_hi %05x/%05x\n",
                        unsigned(top.setup_off_lo >> (20 * axis)) & 0xfffff, late.setup.off_lo[axis],
                        unsigned(top.setup_off_hi >> (20 * axis)) & 0xfffff, late.setup.off_hi[axis],
                        unsigned(top.setup_sc_lo >> (20 * axis)) & 0xfffff, want.sc_lo[axis],
                        unsigned(top.setup_sc_hi >> (20 * axis)) & 0xfffff, want.sc_hi[axis]);
          }
          std::printf("  tmax %08x -> %05x/%05x inf %x/%x neg %x/%x side %04x/%04x\n", source.ray.tmax,
                      top.setup_tmax_hi, want.tmax_hi, top.setup_inf, pack_flags(want.inf), top.setup_neg,
                      pack_flags(want.neg), top.setup_out_side, source.setup_side);
        }
        setup_errors++;
      }
    }

    // Box test
    if (test_stage[TEST_STAGES - 1]) {
      const Expected &source = history[TEST_STAGES - 1];
      test_checked++;
      if (source.hit) {
        hits[source.kind]++;
      } else {
        misses[source.kind]++;
      }
      if (bool(top.test_hit) != source.hit || top.test_out_side != source.test_side) {
        if (test_errors < 10) {
          const Setup &setup = source.child.setup;
          std::printf("cycle %ld test mismatch (%s): hit %d model %d side %04x/%04x\n", cycle,
                      kind_names[source.kind], top.test_hit, source.hit, top.test_out_side, source.test_side);
          for (int axis = 0; axis < 3; axis++) {
            std::printf("  axis %d: off %05x %05x sc %05x %05x inf %d neg %d\n", axis, setup.off_lo[axis],
                        setup.off_hi[axis], setup.sc_lo[axis], setup.sc_hi[axis], setup.inf[axis], setup.neg[axis]);
          }
          std::printf("  tmax_hi %05x planes %012llx type %u\n", setup.tmax_hi,
                      (unsigned long long)source.child.planes, source.child.child_type);
        }
        test_errors++;
      }
    }
    cycle++;
  }

  std::printf("cycles %ld, resets in traffic %ld\n", cycle, resets);
  std::printf("box_setup: %ld vectors checked, %ld mismatches\n", setup_checked, setup_errors);
  std::printf("box_test:  %ld vectors checked, %ld mismatches\n", test_checked, test_errors);
  std::printf("valid:     %ld mismatches\n", valid_errors);
  for (int kind = 0; kind < KIND_COUNT; kind++) {
    std::printf("  %-15s hits %8ld misses %8ld\n", kind_names[kind], hits[kind], misses[kind]);
  }
  bool pass = setup_errors == 0 && test_errors == 0 && valid_errors == 0 && setup_checked > 0 && test_checked > 0;
  std::printf("%s\n", pass ? "PASS" : "FAIL");
  top.final();
  return pass ? 0 : 1;
}

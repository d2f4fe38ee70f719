# =====================================================================
# synth.tcl
# Standalone ASAP7 synthesis of one box unit
# =====================================================================

yosys -import

set top $::env(TOP)
set build $::env(OUTPUT)
set platform $::env(FLOW_HOME)/platforms
set library_dir $build/lib

# Mapping uses the fastest library only
set map_vt $::env(MAP_VT)

# Sources
set sources [list \
  rtl/part/box_pkg.sv \
  rtl/part/rp_round.sv \
  rtl/part/rp_normalize.sv \
  rtl/part/fp32_sub.sv \
  rtl/part/fp32_norm.sv \
  rtl/part/rp_offset.sv \
  rtl/part/rp_plane.sv \
  rtl/part/rp_align.sv \
  rtl/part/box_setup.sv \
  rtl/part/box_test.sv \
  tests/unit/box/${top}_timing.sv]

read_slang {*}$sources --top ${top}_timing
hierarchy -check -top ${top}_timing

# Generic synthesis, as the partition flow runs it
synth -top ${top}_timing -flatten -extra-map $platform/common/lcu_kogge_stone.v
renames -wire
opt -purge

# Flip-flops
set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*}
dfflibmap -liberty [glob $library_dir/asap7sc7p5t_SEQ_${map_vt}_*.lib] {*}$dont_use
opt
setundef -zero

# Gate mapping for speed
set liberty_args {}
foreach library [lsort [glob $library_dir/*_${map_vt}_SS_*.lib]] {
  lappend liberty_args -liberty $library
}

set constraints [open $build/${top}_abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.898"
close $constraints

abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use -constr $build/${top}_abc.constr
splitnets
opt_clean -purge

tee -o $build/${top}_cells.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/${top}.v

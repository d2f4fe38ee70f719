# =====================================================================
# chunk_allocation.tcl
# One-cycle chunk allocation in the partition netlist
# =====================================================================

# From the project's root:
#   sta -no_init -no_splash -threads 1 -exit scripts/targets/chunk_allocation.tcl

source scripts/targets/target.tcl

set part_netlist [setting PART_NETLIST build/part/results/asap7/rte_part/base/6_final.v]
need_file $part_netlist "partition netlist"
set free_map [setting FREE_MAP_REGISTERS {u_list_mgr/free_map[*}]
set grant [setting GRANT_REGISTERS {u_list_mgr/reservation_chunk[* u_list_mgr/held_chunk[*}]
set limit 1

set corner slow
source scripts/targets/libraries.tcl
source scripts/targets/register_walk.tcl

read_verilog $part_netlist
link_design rte_part

# ---------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------

# Synthesis names the reservation's chunk register after the port that
# it drives, so either name is taken.
set map_registers [lmap cell [get_cells -quiet $free_map] {get_full_name $cell}]
set grant_registers {}
foreach pattern $grant {
    lappend grant_registers {*}[lmap cell [get_cells -quiet $pattern] {get_full_name $cell}]
}
if {[llength $map_registers] != 64} {
    puts "ERROR [llength $map_registers] registers match $free_map, not 64"
    exit 2
}
if {![llength $grant_registers]} {
    puts "ERROR no register matches $grant"
    exit 2
}

# ---------------------------------------------------------------------
# Paths from the free map
# ---------------------------------------------------------------------

# The allocation takes one cycle when every free map bit reaches the
# chunk registers of the reservation and the other free map bits through
# logic alone: the free map read, the grant and the map's update all end
# at the next edge.
set stages [register_stages [register_outputs $map_registers] 2]

set grant_stage 0
foreach register $grant_registers {
    if {![dict exists $stages $register]} {
        set grant_stage 3
        continue
    }
    set grant_stage [expr {max($grant_stage, [dict get $stages $register])}]
}

set bits_to_grant 0
set bits_to_map 0
foreach register $map_registers {
    set to_grant 0
    set to_map 0
    foreach name [next_registers [register_outputs [list $register]]] {
        if {$name in $grant_registers} {
            set to_grant 1
        }
        if {$name ne $register && $name in $map_registers} {
            set to_map 1
        }
    }
    incr bits_to_grant $to_grant
    incr bits_to_map $to_map
}

set lines {}
lappend lines "Chunk allocation in $part_netlist"
lappend lines ""
lappend lines "Free map registers              [llength $map_registers]"
lappend lines "Grant registers                 [llength $grant_registers]"
lappend lines "Bits that reach a grant register through logic     $bits_to_grant"
lappend lines "Bits that reach another map bit through logic      $bits_to_map"
lappend lines "Register stages from the free map to the grant     $grant_stage"
lappend lines ""

set figure $grant_stage
if {$bits_to_grant != 64 || $bits_to_map != 64} {
    set figure [expr {max($figure, 2)}]
}
set pass [expr {$figure <= $limit}]
lappend lines [verdict chunk_allocation_cycles $figure $limit $pass]
write_report chunk_allocation $lines
exit [expr {!$pass}]

# =====================================================================
# register_walk.tcl
# Register stages on the linked netlist
# =====================================================================

# A register is a cell reached at its D pin. Scan inputs, clock gate
# enables, SRAM pins and ports end the walk without a stage, so scan
# chains and clock gating add no stage of their own.

# Registers reached at D through logic from the pins
proc next_registers {pins} {
    set registers {}
    foreach pin [get_fanout -from $pins -endpoints_only -flat -trace_arcs all] {
        set name [get_full_name $pin]
        if {[string match */D $name]} {
            dict set registers [string range $name 0 end-2] 1
        }
    }
    return [dict keys $registers]
}

# Output pins of registers given by name
proc register_outputs {names} {
    if {![llength $names]} {
        return {}
    }
    return [get_pins -of_objects [get_cells $names] -filter "direction == output"]
}

# Registers by stage from the pins, each at its first stage: the pins'
# own registers are stage 1. Returns a dict of name and stage.
proc register_stages {pins depth} {
    set stages {}
    set frontier $pins
    for {set stage 1} {$stage <= $depth && [llength $frontier]} {incr stage} {
        set reached {}
        foreach name [next_registers $frontier] {
            if {![dict exists $stages $name]} {
                dict set stages $name $stage
                lappend reached $name
            }
        }
        set frontier [register_outputs $reached]
    }
    return $stages
}

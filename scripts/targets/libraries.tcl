# =====================================================================
# libraries.tcl
# Liberty of one corner for the timing scripts
# =====================================================================

# The caller sources target.tcl and sets corner to slow or fast.

if {$corner eq "slow"} {
    set process SS
    set sensor_corner ss
} elseif {$corner eq "fast"} {
    set process FF
    set sensor_corner ff
} else {
    puts "ERROR corner '$corner' is neither slow nor fast"
    exit 2
}

# Standard cells in the three threshold flavours
set library_folder [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
set library_files {}
foreach flavour {LVT RVT SLVT} {
    lappend library_files \
        $library_folder/asap7sc7p5t_AO_${flavour}_${process}_nldm_211120.lib.gz \
        $library_folder/asap7sc7p5t_INVBUF_${flavour}_${process}_nldm_220122.lib.gz \
        $library_folder/asap7sc7p5t_OA_${flavour}_${process}_nldm_211120.lib.gz \
        $library_folder/asap7sc7p5t_SIMPLE_${flavour}_${process}_nldm_211120.lib.gz \
        $library_folder/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
}

# SRAMs, typical view at both corners, and the sensor
set sensor_views [setting SENSOR_VIEWS views/sensor]
lappend library_files \
    $library_folder/fakeram_256x128.lib \
    $library_folder/fakeram7_256x32.lib \
    $sensor_views/rte_sensor_${sensor_corner}.lib

foreach file $library_files {
    need_file $file "Liberty"
}

# Timing groups on output pins
if {[info commands suppress_msg] ne ""} {
    suppress_msg 1212
} else {
    suppress_message STA 1212
}

# The ICG's falling arc carries a condition that makes OpenSTA drop its
# default arc, so a gate held open by SE passes no rising edge and shift
# mode loses the gated registers. A run-time copy of each sequential
# library without that condition is read instead.
file mkdir $out/liberty

foreach file $library_files {
    if {[string match *_SEQ_* $file]} {
        set stream [open $file]
        set text [read $stream]
        close $stream
        regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
        set file $out/liberty/[file tail $file]
        set stream [open $file.[pid] w]
        puts -nonewline $stream $text
        close $stream
        file rename -force $file.[pid] $file
    }
    read_liberty $file
}

# =====================================================================
# route_png.tcl
# Small PNG of a routed database
# =====================================================================

# LAYOUT_ODB=... LAYOUT_PNG=... QT_QPA_PLATFORM=offscreen \
#     openroad -no_splash -exit scripts/picture/route_png.tcl
foreach name {LAYOUT_ODB LAYOUT_PNG} {
    if {![info exists ::env($name)]} {
        puts "ERROR $name is not set"
        exit 2
    }
}
if {![file readable $::env(LAYOUT_ODB)]} {
    puts "ERROR cannot read $::env(LAYOUT_ODB)"
    exit 2
}
read_db $::env(LAYOUT_ODB)

save_image -resolution 0.35 $::env(LAYOUT_PNG)

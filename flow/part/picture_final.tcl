# =====================================================================
# picture_final.tcl
# Picture of the routed partition
# =====================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
save_image -resolution 0.2 $::env(WORK_HOME)/part_final.png

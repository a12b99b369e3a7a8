# ============================================================================
# image.tcl  Picture of the placed layout
# ============================================================================
source $::env(FLOW_SCRIPTS)/common.tcl

read_db $flow_dir/place.odb
save_image -width $image_width $flow_dir/place.png

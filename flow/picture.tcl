# ============================================================================
# picture.tcl
# Placed database to DEF for the layout picture
# ============================================================================

read_db $::env(BUILD_DIR)/place.odb
file mkdir $::env(BUILD_DIR)/picture
write_def $::env(BUILD_DIR)/picture/place.def

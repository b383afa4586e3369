# ============================================================================
# picture.tcl
# Placed database to DEF for the layout picture
# ============================================================================

read_db $::env(BUILD_DIR)/place.odb
write_def $::env(BUILD_DIR)/place.def

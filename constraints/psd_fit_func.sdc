# ============================================================================
# psd_fit_func.sdc
# Partition constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Functional mode
# ----------------------------------------------------------------------------
# Scan is off in functional mode: registers load their data inputs, local
# clock gates follow their enables, and the reset comes through its synchroniser
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] psd_fit.sdc]

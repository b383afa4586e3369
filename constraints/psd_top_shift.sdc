# ============================================================================
# psd_top_shift.sdc
# Top-level constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Scan shift mode
# ----------------------------------------------------------------------------
# Every clock at 25 MHz
set shift_period 40.0

# Shift holds scan enable and scan mode high: every register loads its scan
# input, every clock gate is open and scan mode holds the synchronised
# resets inactive
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# The tester holds every reset inactive through the shift, so the
# synchronisers' stages carry no event to time in this mode
set_case_analysis 1 [get_ports {rst_core_n rst_link_n rst_apb_n}]

source [file join [file dirname [info script]] psd_top.sdc]

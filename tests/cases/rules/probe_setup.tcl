# ============================================================================
# probe_setup.tcl
# Common start of the flow's probes on small layouts
# ============================================================================

# Sourced at the top of a probe, run from the repository root with
# PROBE_DIR set, after the probe has set srams (the SRAM masters whose
# views it needs): the kit's libraries, the small layouts' procedures
# (probe_def.tcl), and the probe's folder as probe_dir and build_dir.
set flow_dir  [file normalize flow]
source $flow_dir/libraries.tcl
source [file join [file dirname [info script]] probe_def.tcl]
set probe_dir $::env(PROBE_DIR)
set build_dir $probe_dir
file mkdir $probe_dir

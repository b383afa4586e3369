# ============================================================================
# synth.tcl
# Yosys synthesis with inferred local clock gates
# ============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Coarse synthesis
# ----------------------------------------------------------------------------

# Every module is kept, so that cells and paths carry their unit's name
set lookahead_adder $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Registers stay as the RTL writes them: no FSM recoding, and keep stops
# twin registers from merging. A recoded or merged register has no RTL
# register of its own, and the netlist to RTL comparison fails on it and
# on what it feeds. Registers that nothing reads are kept as well.
synth -nofsm -run :coarse
yosys proc
setattr -set keep 1 t:\$dff t:\$adff t:\$aldff t:\$dffsr
synth -nofsm -run coarse:fine
keep_hierarchy
synth -nofsm -flatten -run coarse:fine -extra-map $lookahead_adder

# Memories must come from the SRAM wrappers, never from flops
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

synth -top $::env(DESIGN_NAME) -run fine: -extra-map $lookahead_adder
chformal -remove
delete t:\$print
opt -purge

# ----------------------------------------------------------------------------
# Registers and clock gates
# ----------------------------------------------------------------------------

techmap -map $::env(LATCH_MAP_FILE)

# Registers are named after their RTL signal, for equivalence by name
splitnets
yosys rename -wire t:\$_*DFF*_

# Each enable of four or more registers gets a gate. Its test enable is
# tied low here and taken to scan_en when the scan flops go in.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 4

dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------

setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v

# OpenSTA rejects signed port and wire declarations. The mapped netlist has
# no arithmetic left, so the keyword is dropped from every declaration.
exec sed -i -E {s/^( *(input|output|inout|wire)) signed /\1 /} $::env(RESULTS_DIR)/1_2_yosys.v

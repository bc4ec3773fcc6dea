# Synthesis with clock gates
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Stop on a memory that would become flops
yosys proc
opt_clean
memory_collect
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# Map register arrays to flops, one word each
# The memory pass in synth would first merge the words of a shifting array into wider ones, and its flops would then
# carry names that the RTL does not have.
memory_map

# Keep every register until it is mapped
# Without this, equal registers in different units are merged into one and the RTL's register match finds no
# partner for the others. The attribute comes off again before mapping.
setattr -set keep 1 {t:$*dff*} {t:$ff}

# Map coarse logic, flat
# No register is moved into a table's read port (-nordff), since the moved register would hold the table's output.
set synth_args [concat [env_var_or_empty SYNTH_ARGS] -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine -nordff {*}$synth_args

# Map fine logic
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print

opt -purge

# Insert clock gates
# Enables that hold fewer than eight registers keep their muxes, so that the tree has fewer gated branches to balance.
# The test enable is tied low here and joined to scan_en when the flops are swapped for scan flops.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8

# Name registers after the wires they drive
# Inside this Tcl interpreter, rename is Tcl's own command, so the Yosys pass is called by name.
splitnets
yosys rename -wire t:*DFF*

# Drop the registers that nothing reads
setattr -unset keep {t:$_*DFF*}
opt_clean

# Map registers
# DFFHQx4 has no scan twin, and scan flops are swapped in later, so neither may be chosen here.
set register_dont_use [concat $lib_dont_use_args -dont_use DFFHQx4_ASAP7_75t_* -dont_use SDF* -dont_use ICG*]
dfflibmap {*}$lib_args {*}$register_dont_use
opt
setundef -zero

# Map logic in LVT and RVT
# SLVT is left to timing repair, which swaps in only the cells of failing paths, to keep it under its 35% share.
abc {*}$abc_args -dont_use *_ASAP7_75t_SL
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc

# Synthesis for hardened levels: hierarchy kept, registers named, kit cells untouched
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Kit cells instantiated in the RTL
# Clock gates and clock-root buffers are placed by hand in the wrappers, and
# nothing may merge, remove or remap them.
setattr -set keep 1 t:ICG*_ASAP7_75t_* t:BUF*_ASAP7_75t_*

# Coarse pass and kept hierarchy
synth -run :fine
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
synth -flatten -run coarse:fine
synth -top $::env(DESIGN_NAME) -run fine: {*}[env_var_or_empty SYNTH_ARGS]

# Register names
# Flops keep the RTL register name, so equivalence and the scan swap can
# find them.
chformal -remove
delete t:\$print
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Flops
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Logic
abc {*}$abc_args -D $::env(ABC_CLOCK_PERIOD_IN_PS)
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# COARSE, EVERY MODULE KEPT
# The steps of synth are written out, so that every register of the RTL keeps a flop of its own name.
# Every opt runs with -keepdc, which stops opt_merge joining registers that load the same value and
# opt_dff replacing a register that loads a constant, since neither holds from an arbitrary start.
# memory runs without memory_dff, which folds a FIFO's read pointer into the read port and lets
# memory_map copy it back as an unnamed flop.
yosys proc
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
fsm
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc

# The window rows are mapped before memory, which would regroup them four to a word, so that the
# flops keep the row and column of the RTL in their names.
memory_collect */window_inverted
memory_map */window_inverted
memory -nordff
opt_clean
keep_hierarchy

# FINE
opt -fast -full -keepdc
opt -full -keepdc
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast -keepdc
chformal -remove
delete {t:$print}
opt -purge -keepdc
yosys rename -wire {t:$_*DFF*}

# LEAF CLOCK GATES
# Registers that share a load enable get one gate. SE is tied low here and joins scan_en when the
# chains are stitched.
clockgate -pos $::env(RECON_LEAF_GATE) ENA:CLK:GCLK -tie_lo SE

# FLOPS AND LOGIC
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
tee -q -o $::env(REPORTS_DIR)/synth_stat.json stat -json {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_rtlil $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# REGISTER ARRAYS
# Arrays of registers are mapped to flops word by word before generic synthesis. Left to synth, memory_share
# widened pairs of words into one, and the flops' names then no longer matched the RTL's words.
yosys proc
flatten
memory -nowiden

# GENERIC SYNTHESIS
set synth_args [list {*}[env_var_or_empty SYNTH_ARGS] -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
renames -wire
opt -purge

# CLOCK GATING
# Each enable that holds at least CLOCK_GATE_MIN_FLOPS registers gets its own gate in place of the hold muxes.
# The gate's test enable goes to the test-mode port, so that scan shifts through every gated register.
clockgate -pos {*}$::env(CLOCK_GATE_CELL) -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
yosys cd $::env(DESIGN_NAME)
foreach gate [tee -q -s result.string select -list t:[lindex $::env(CLOCK_GATE_CELL) 0]] {
  if {[string match {*clockgate*} $gate]} {
    connect -port [lindex [split $gate /] end] $::env(CLOCK_GATE_TEST_PIN) $::env(TEST_MODE_PORT)
  }
}
yosys cd

# TECHNOLOGY MAPPING
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS AND NETLIST
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v

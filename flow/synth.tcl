source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# generic synthesis
# carry chains map to the flow's Kogge-Stone lookahead, as in the stock script
set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# register names
splitnets
yosys rename -wire t:*DFF*

# clock gates
# SE is tied low here and moves to scan_en when the flops become scan flops
clockgate -pos $::env(TOE_CLOCK_GATE) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(TOE_CLOCK_GATE_MIN_FLOPS)

# mapping
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
# logic maps to LVT alone, leaving SLVT to timing repair for the paths that
# need it and RVT to power recovery
abc {*}$abc_args -dont_use *_ASAP7_75t_R -dont_use *_ASAP7_75t_SL
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v

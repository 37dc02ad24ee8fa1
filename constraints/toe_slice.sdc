# clk and its case analysis come from the mode file, times are in ps and loads in fF
set period [get_property [get_clocks clk] period]

# outside world
set_load 3.0 [all_outputs]
set_load 3.0 [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM and register file macros have a typical view only
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc interface_budget {pattern budget} {
  global outside
  set inputs [get_ports $pattern -filter "direction == input"]
  set outputs [get_ports $pattern -filter "direction == output"]
  set_input_delay {*}$outside -max $budget $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max $budget $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

# network side
interface_budget net_* 400

# host DMA side
interface_budget dma_* 600

# acknowledgment channel
interface_budget ack_* 500

# register channel
interface_budget reg_* 550

# scan
# scan ports meet the chip's test multiplexers next to the block, so the outside
# gets 40% of the cycle in every mode (444 ps functional, 4 ns when shifting)
set scan_budget [expr {0.4 * $period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# reset
# rst_n is asynchronous at the pin and feeds only the first stage of
# u_reset_sync. Its wire and buffers are bounded instead of given a budget.
# The arrival sits on the ideal clock edge, because a reference pin would add
# the tree's latency to a bound that ignores clock latency.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 400 -from [get_ports rst_n]
# an asynchronous source has no hold relation with clk, and the second
# synchroniser stage absorbs a late change
set_false_path -hold -from [get_ports rst_n]

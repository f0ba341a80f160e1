# port groups
set stream_inputs [get_ports {in_valid in_type* in_data* out_ready}]
set stream_outputs [get_ports {in_ready out_valid out_llr* out_tag*}]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_pll clk_cnv scan_clk clk_sel rst_n test_mode scan_en}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $scan_inputs
set_load 10 [all_outputs]

# asynchronous ports
# clk_sel and rst_n are asynchronous and meet synchronizers, so they get a bound in place of a budget
set_max_delay 800 -ignore_clock_latency -from [get_ports {clk_sel rst_n}]
# the synchronizers take clk_sel and rst_n at any time, so no hold check applies
set_false_path -hold -from [get_ports {clk_sel rst_n}]
# clk_sel_ack comes from a flop on each side of the switch, for a reader on neither clock
set_max_delay 800 -ignore_clock_latency -to [get_ports clk_sel_ack]
# clk_sel_ack has no clock outside the block to hold against
set_false_path -hold -to [get_ports clk_sel_ack]

# clk_pll and clk_cnv
# the switch handshake and running flags reach synchronizers or static logic on the other source
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_pll] -to [get_clocks clk_cnv]
# the same crossings from the clk_cnv side
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_cnv] -to [get_clocks clk_pll]
# the sources are asynchronous, so hold between them is meaningless
set_false_path -hold -from [get_clocks clk_pll] -to [get_clocks clk_cnv]
# the same from the clk_cnv side
set_false_path -hold -from [get_clocks clk_cnv] -to [get_clocks clk_pll]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM macro has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl

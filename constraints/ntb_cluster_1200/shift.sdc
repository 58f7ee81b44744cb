# The 1.2 GHz speed grade of the base revision (doc/constraints.rst, Speed grades): the base's constraints of this
# mode with clk at 833.3 ps in func; every other figure is the base's.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan_en is high while shifting
set_case_analysis 1 [get_ports scan_en]

# test_mode is high, so the tester drives both resets past their synchronizers
set_case_analysis 1 [get_ports test_mode]

# pad drivers and board load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAMs have a typical view only
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_pclk]

# tester ports of each domain; the layout puts the apb_pclk flops on chain 15
set apb_in [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[15]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[15]}]
set core_in [delete_from_list [all_inputs -no_clocks] $apb_in]
set core_out [delete_from_list [all_outputs] $apb_out]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# The two clocks come from separate tester channels and no chain crosses
# between them, so the functional crossings keep the bound of the func mode.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]

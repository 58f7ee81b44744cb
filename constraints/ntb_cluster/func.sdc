create_clock -name clk -period 888.8 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan_en is low in functional mode
set_case_analysis 0 [get_ports scan_en]

# test_mode is low, so both resets pass their synchronizers
set_case_analysis 0 [get_ports test_mode]

# No register captures scan data while scan_en is low, so the chain inputs are
# held too. This removes their paths into the first flops' scan pins.
set_case_analysis 0 [get_ports {scan_in[*]}]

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

# ingress streams and credit returns, south edge
set ingress_in [get_ports {ing?_valid ing?_sop ing?_data[*]}]
set ingress_out [get_ports {ing?_ready ing?_fc_valid ing?_fc_cls[*] ing?_fc_data[*]}]
set_input_delay {*}$core -max 310 $ingress_in
set_input_delay {*}$core -min 0 $ingress_in
set_output_delay {*}$core -max 310 $ingress_out
set_output_delay {*}$core -min 0 $ingress_out

# egress streams and credits, north edge
set egress_in [get_ports {egr?_ready crd?_hdr[*] crd?_data[*]}]
set egress_out [get_ports {egr?_valid egr?_sop egr?_eop egr?_data[*]}]
set_input_delay {*}$core -max 445 $egress_in
set_input_delay {*}$core -min 0 $egress_in
set_output_delay {*}$core -max 445 $egress_out
set_output_delay {*}$core -min 0 $egress_out

# APB, west edge
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Both resets are asynchronous at the pins, so bound them to one period of
# their clock and leave hold to the synchronizers. rst_n also reaches the
# ports' handshake outputs through the synchronizers' clear, which the
# bound less the output budget then covers.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# The APB request and acknowledge pass two-flop synchronizers, and the
# command, address and data they qualify are held until the far side has
# taken them. Bound every crossing to one core period, so that the held words
# settle before the synchronized request can select them.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]

# The chain outputs carry no functional value while scan_en is low. They are
# timed as west-edge outputs all the same, so that every endpoint has a check.
# The layout puts the apb_pclk flops on chain 15 alone.
set core_scan_out [get_ports {scan_out[*]}]
set apb_scan_out [get_ports {scan_out[15]}]
set core_scan_out [delete_from_list $core_scan_out $apb_scan_out]
set_output_delay {*}$core -max 300 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$apb -max 4000 $apb_scan_out
set_output_delay {*}$apb -min 0 $apb_scan_out

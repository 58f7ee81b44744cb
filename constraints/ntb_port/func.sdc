create_clock -name clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# scan_en is low in functional mode
set_case_analysis 0 [get_ports scan_en]

# No register captures scan data while scan_en is low, so the chain inputs are
# held too. This removes their paths into the first flops' scan pins.
set_case_analysis 0 [get_ports {scan_in[*]}]

# drive and load of the top's buffers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAMs have a typical view only
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# ingress stream and credit returns, south edge
set ingress_in [get_ports {ing_valid ing_sop ing_data[*]}]
set ingress_out [get_ports {ing_ready ing_fc_valid ing_fc_cls[*] ing_fc_data[*]}]
set_input_delay {*}$core -max 400 $ingress_in
set_input_delay {*}$core -min 0 $ingress_in
set_output_delay {*}$core -max 400 $ingress_out
set_output_delay {*}$core -min 0 $ingress_out

# egress stream and credits, north edge
set egress_in [get_ports {egr_ready crd_hdr[*] crd_data[*]}]
set egress_out [get_ports {egr_valid egr_sop egr_eop egr_data[*]}]
set_input_delay {*}$core -max 535 $egress_in
set_input_delay {*}$core -min 0 $egress_in
set_output_delay {*}$core -max 535 $egress_out
set_output_delay {*}$core -min 0 $egress_out

# miss requests, fills, configuration, reset and chain ends, to and from the
# top's flops across the south channel
set walker_in [get_ports {rst_n mreq_credit mfill_* cfg_ro_enable}]
set walker_out [get_ports {mreq_valid mreq_kind mreq_func[*] mreq_window[*] mreq_page[*] mreq_entry[*] scan_out[*]}]
set_input_delay {*}$core -max 260 $walker_in
set_input_delay {*}$core -min 0 $walker_in
set_output_delay {*}$core -max 240 $walker_out
set_output_delay {*}$core -min 0 $walker_out

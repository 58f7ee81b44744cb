# The 1.2 GHz speed grade of the base revision (doc/constraints.rst, Speed grades): the base's constraints of this
# mode with clk at 833.3 ps in func; every other figure is the base's.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# scan_en is high while shifting
set_case_analysis 1 [get_ports scan_en]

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

# tester ports
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$core -max 4000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 4000 $outputs
set_output_delay {*}$core -min 0 $outputs

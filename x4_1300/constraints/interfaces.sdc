# Port interfaces of the 1.3 GHz speed grade. The mode's SDC sets the budgets of the core clock's neighbours, in ps,
# before it sources this file.

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views exist only at the typical corner, so their instances carry twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_256x32 */fakeram7_64x28 */fakeram_32x46}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival clk_ring]

# Channel estimator, west edge
set estimator_inputs [get_ports {ce_valid ce_data[*] ce_tag[*]}]
set_input_delay {*}$core_edge -max $estimator_budget $estimator_inputs
set_input_delay {*}$core_edge -min 0 $estimator_inputs
set_output_delay {*}$core_edge -max $estimator_budget [get_ports ce_ready]
set_output_delay {*}$core_edge -min 0 [get_ports ce_ready]

# L1 control processor, north edge
set descriptor_inputs [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core_edge -max $descriptor_budget $descriptor_inputs
set_input_delay {*}$core_edge -min 0 $descriptor_inputs
set_output_delay {*}$core_edge -max $descriptor_budget [get_ports desc_ready]
set_output_delay {*}$core_edge -min 0 [get_ports desc_ready]

# Modem timer, north edge
set timer_inputs [get_ports {slot_strobe slot_symbol[*]}]
set_input_delay {*}$core_edge -max $timer_budget $timer_inputs
set_input_delay {*}$core_edge -min 0 $timer_inputs

# Uplink control encoder, north edge
set report_outputs [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$core_edge -max $report_budget $report_outputs
set_output_delay {*}$core_edge -min 0 $report_outputs
set_input_delay {*}$core_edge -max $report_budget [get_ports rpt_ready]
set_input_delay {*}$core_edge -min 0 [get_ports rpt_ready]

# Configuration ring, south edge
set ring_inputs [get_ports {ring_in[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out[*] ring_out_valid}]
set_input_delay {*}$ring_edge -max 1600 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 1600 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

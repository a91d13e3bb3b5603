# Attribute slice, functional mode, ECO revision

source /opt/signoff/sdc.tcl

# Define the clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan off
# Functional operation holds shift enable and scan mode low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the vertex banks
# The fakeram view is characterized at the typical corner only, so its arcs take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Set drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports *]

# Count budgets from the mean clock arrival
set outside [at_mean_arrival clk]

# Allow for the skew between the top's registers and this partition's on the links that pass the top
# The return links and setup_ready come from the top's ports without a register, clocked at the top's
# mean register latency, which the top's tree balances within 15 ps of this partition's at the mean
# of the slow and fast corners; at the fast corner the partition's registers came up to 20 ps later
# than that (hold -19.7 ps on setup3_ready into a slice, clock-tree stage of the top). Those inputs
# therefore hold for 30 ps before this partition's mean arrival, so that its own hold repair covers
# them. The spine inputs come from top registers, whose clock-to-output (at least 20 ps at the fast
# corner) covers the skew; with 30 ps on every input as well, hold repair reached its buffer limit
# (7,330 buffers, RSZ-0060).
set link_skew 30

# Allow more for setup_ready
# Its net runs from the top's north pin straight into this partition's pin, across the 1.08 um
# margin outside the top's rows, so the top has no place for a delay cell on it. The top's repair
# left u_slice3/setup_ready at -5.2 ps of hold with 30 ps here, so this partition's own hold repair
# covers 50 ps on it.
set ready_skew 50

# Budget the spine links and the partition reset, registered in the top near the slice
set spine_inputs [get_ports {rst_n slice_id alloc_valid alloc_tag alloc_region0 alloc_region1 alloc_vertices bank_* fetch_credit vertex_* dispatch_valid dispatch_header dispatch_data}]
set spine_outputs [get_ports {alloc_ack complete_* write_request read_* fetch_valid fetch_slice fetch_slot fetch_buffer dispatch_credit done return_error triangle_sent}]
set_input_delay {*}$outside -max 400 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 600 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Budget the shader return link, south edge
# Take u_slice3's budget, 500 ps outside and about 140 ps of wire, because one netlist serves all four
# slices and u_slice3's link runs up to 130 um from the east edge through the east bay. The wire delay
# is an estimate until the top's revision is routed.
set return_inputs [get_ports {ret_valid ret_data ret_tag ret_vertex ret_last}]
set_input_delay {*}$outside -max 640 $return_inputs
set_input_delay {*}$outside -min -$link_skew $return_inputs
set_output_delay {*}$outside -max 640 [get_ports ret_ready]
set_output_delay {*}$outside -min 0 [get_ports ret_ready]

# Budget the setup link, north edge
set setup_outputs [get_ports {setup_valid setup_data setup_seq setup_tri setup_end}]
set_output_delay {*}$outside -max 730 $setup_outputs
set_output_delay {*}$outside -min 0 $setup_outputs
set_input_delay {*}$outside -max 480 [get_ports setup_ready]
set_input_delay {*}$outside -min -$ready_skew [get_ports setup_ready]

# Budget the scan chain ports, 40% of the clk period each way
set_input_delay {*}$outside -max 400 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 400 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# pre_bank functional mode without the output delays of res_data and scan_out

# Clock
create_clock -name clk -period 1119 [get_ports clk]
set_clock_uncertainty -setup 34 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable held off in functional mode
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates of 5% on cells and nets, and 10% on the SRAMs, which have a typical view only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Hub link and test ports
# The command and result buses cross one hop of about 550 um between the hub
# register and the farthest partition, on M6 and M7 with repeaters at roughly
# 0.9 ps/um, which with the hub flop's clock-to-output takes about 600 ps of
# the 1119 ps period. Every partition port is registered inside, so the
# partition keeps the remaining 519 ps less uncertainty for its own side.
# The reset copy and the scan ports come from the hub over the same hop.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 600 [get_ports {rst_n cmd_data* scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n cmd_data* scan_en scan_in*}]

# Scan paths
# scan_en holds every flop on D in functional mode, so scan_in data is never captured and may take two cycles
set_multicycle_path -setup 2 -from [get_ports scan_in*]
# Hold stays at the launch edge for the same paths
set_multicycle_path -hold 1 -from [get_ports scan_in*]
# scan_out carries data only while shifting, which the shift mode times, so it may take two cycles here
set_multicycle_path -setup 2 -to [get_ports scan_out*]
# Hold stays at the launch edge for the same paths
set_multicycle_path -hold 1 -to [get_ports scan_out*]

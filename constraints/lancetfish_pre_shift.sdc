# lancetfish_pre, scan shift mode (ps, fF)

# Clocks, both from the tester
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 34 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 34 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test ports held on
# Every flop takes its scan input while shifting
set_case_analysis 1 [get_ports scan_en]
# The engine reset comes straight from its port in test mode
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates of 5% on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_ahb [at_mean_arrival hclk]

# Every port, against the clock of its chain or interface
set_input_delay {*}$outside -max 3000 [get_ports {pkt_valid pkt_addr* pkt_len* scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {pkt_valid pkt_addr* pkt_len* scan_en test_mode}]
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21]}]
set_output_delay {*}$outside -max 3000 [get_ports {pkt_ready score_*}]
set_output_delay {*}$outside -min 0 [get_ports {pkt_ready score_*}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21]}]

set_input_delay {*}$outside_ahb -max 3000 [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready scan_in[22] scan_in[23]}]
set_input_delay {*}$outside_ahb -min 0 [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready scan_in[22] scan_in[23]}]
set_output_delay {*}$outside_ahb -max 3000 [get_ports {hrdata* hreadyout hresp scan_out[22] scan_out[23]}]
set_output_delay {*}$outside_ahb -min 0 [get_ports {hrdata* hreadyout hresp scan_out[22] scan_out[23]}]

# Engine reset
# rst_n is asynchronous to both clocks, so only its latest arrival is bounded, to one shift
# period. Its delay counts from the clock edge, because the bound leaves clock latency out.
set_input_delay -clock clk -max 3000 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to either clock
set_false_path -hold -from [get_ports rst_n]

# Clock crossings
# The two shift clocks come from the tester unrelated and no chain crosses between them,
# so the functional crossings that remain are bounded to one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The same from clk to hclk
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The first synchronizer stages sample an unrelated clock, and the held words are stable while
# a request is open, so no path from hclk to clk has a hold relation
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# The same from clk to hclk
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

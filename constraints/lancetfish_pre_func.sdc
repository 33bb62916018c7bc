# lancetfish_pre, functional mode (ps, fF)

# Clocks
create_clock -name clk -period 1119 [get_ports clk]
set_clock_uncertainty -setup 34 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test ports held off
# No scan shift in functional mode
set_case_analysis 0 [get_ports scan_en]
# Resets come through their synchronizers in functional mode
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates of 5% on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_ahb [at_mean_arrival hclk]

# Parser link
set_input_delay {*}$outside -max 450 [get_ports {pkt_valid pkt_addr* pkt_len*}]
set_input_delay {*}$outside -min 0 [get_ports {pkt_valid pkt_addr* pkt_len*}]
set_output_delay {*}$outside -max 450 [get_ports pkt_ready]
set_output_delay {*}$outside -min 0 [get_ports pkt_ready]

# Policer link
set_output_delay {*}$outside -max 450 [get_ports score_*]
set_output_delay {*}$outside -min 0 [get_ports score_*]

# AHB-Lite slave, hresetn included
set_input_delay {*}$outside_ahb -max 1100 [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$outside_ahb -min 0 [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_output_delay {*}$outside_ahb -max 1100 [get_ports {hrdata* hreadyout hresp}]
set_output_delay {*}$outside_ahb -min 0 [get_ports {hrdata* hreadyout hresp}]

# Test ports, the scan ports against the clock of their chain
set_input_delay {*}$outside -max 450 [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21]}]
set_output_delay {*}$outside -max 450 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21]}]
set_input_delay {*}$outside_ahb -max 450 [get_ports {scan_in[22] scan_in[23]}]
set_input_delay {*}$outside_ahb -min 0 [get_ports {scan_in[22] scan_in[23]}]
set_output_delay {*}$outside_ahb -max 450 [get_ports {scan_out[22] scan_out[23]}]
set_output_delay {*}$outside_ahb -min 0 [get_ports {scan_out[22] scan_out[23]}]

# Engine reset
# rst_n is asynchronous to both clocks and enters each through a two-flop synchronizer,
# so only its latest arrival is bounded, to one clk period. Its delay counts from the clock
# edge, not from the tree's mean arrival, because the bound leaves clock latency out.
set_input_delay -clock clk -max 450 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_max_delay 1119 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to either clock
set_false_path -hold -from [get_ports rst_n]

# AHB reset into clk
# hresetn is timed to hclk on its AHB budget and also enters the clk domain through a
# two-flop synchronizer, so that path is bounded to the budget plus one clk period
set_max_delay 2219 -ignore_clock_latency -from [get_ports hresetn] -to [get_pins u_hreset_sync.meta*/D]

# Clock crossings
# Request toggles from hclk into clk synchronizers, and the held words that the clk side
# captures only while the request is open, are bounded to one clk period
set_max_delay 1119 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Acknowledge toggles from clk into hclk synchronizers and the held snapshot word are bounded alike
set_max_delay 1119 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The snapshot address is launched at the hclk edge that toggles the snapshot request and is held until
# the acknowledge returns. The clk side takes the selected word at the edge after the request leaves its
# two-flop synchronizer, two clk edges after the first stage took the toggle, so the address has two clk
# periods (2,238 ps) from launch to capture, less the skew between the two hclk flops and between the two
# clk flops. It is bounded to 2,000 ps. The clk-side configuration block asserts at every capture that the
# address equals its value two clk edges before (snapshot_address_settled).
set_max_delay 2000 -ignore_clock_latency -from [get_pins u_ahb_slave.snapshot_address*/CLK] -to [get_pins u_cfg_clk.snapshot_word*/D]
# The first synchronizer stages sample an unrelated clock, and the held words are stable while
# a request is open, so no path from hclk to clk has a hold relation
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# The same from clk to hclk, for the acknowledge synchronizers and the held snapshot word
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Scan paths
# scan_en holds every flop on D in functional mode, so scan_in data is never captured and may take two cycles.
# The testbench asserts scan_en low through every functional run (scan_controls_low) and drives scan_in at
# random there, so the gate-level runs show that no scan_in value reaches a register.
set_multicycle_path -setup 2 -from [get_ports scan_in*]
# Hold stays at the launch edge for the same paths
set_multicycle_path -hold 1 -from [get_ports scan_in*]
# scan_out carries data only while shifting, which the shift mode times, so it may take two cycles here.
# The same assertion holds scan_en low whenever the testbench is in functional mode, and the scan
# shift simulation of the netlists samples scan_out only with scan_en high.
set_multicycle_path -setup 2 -to [get_ports scan_out*]
# Hold stays at the launch edge for the same paths
set_multicycle_path -hold 1 -to [get_ports scan_out*]

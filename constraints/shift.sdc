# ==============================================================================
# shift.sdc
# Scan shift mode constraints of vse_tile
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan flops load from the chain in this mode
set_case_analysis 1 [get_ports scan_en]

# Reset synchronizers released and clock gates open for the shift
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

set core   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# ------------------------------------------------------------------------------
# clk: chains 0 to 14, AXI, query and result links
# ------------------------------------------------------------------------------

set core_chains  {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_inputs  [get_ports [concat \
    [lmap chain $core_chains {format {scan_in[%d]} $chain}] \
    {axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast} \
    {query_valid query_first query_data[*] result_ready}]]
set core_outputs [get_ports [concat \
    [lmap chain $core_chains {format {scan_out[%d]} $chain}] \
    {axi_arvalid axi_araddr[*] axi_arid[*] axi_arlen[*] axi_rready} \
    {query_ready result_valid result_first result_last result_data[*]}]]

set_input_delay  {*}$core -max 5000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# ------------------------------------------------------------------------------
# hclk: chain 15 and the AHB-Lite slave
# ------------------------------------------------------------------------------

set fabric_inputs  [get_ports {scan_in[15] ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set fabric_outputs [get_ports {scan_out[15] ahb_hreadyout ahb_hrdata[*] ahb_hresp}]

set_input_delay  {*}$fabric -max 5000 $fabric_inputs
set_input_delay  {*}$fabric -min 0    $fabric_inputs
set_output_delay {*}$fabric -max 5000 $fabric_outputs
set_output_delay {*}$fabric -min 0    $fabric_outputs

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# scan_en and test_mode reach both domains
set test_inputs [get_ports {scan_en test_mode}]

set_input_delay  {*}$core   -max 5000 $test_inputs
set_input_delay  {*}$core   -min 0    $test_inputs
set_input_delay  {*}$fabric -max 5000 $test_inputs -add_delay
set_input_delay  {*}$fabric -min 0    $test_inputs -add_delay

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# The reset inputs are asynchronous and enter two-flop synchronizers. Each
# carries a delay only so that its synchronizer counts as a timed endpoint.
set_input_delay -clock clk  5000 [get_ports {rst_n por_n}]
set_input_delay -clock hclk 5000 [get_ports {hresetn}]
set_input_delay -clock hclk 5000 [get_ports {por_n}] -add_delay

# A reset must be seen within one period of the clock that samples it
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n por_n}]   -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {hresetn por_n}] -to [get_clocks hclk]

# An asynchronous reset has no hold check
set_false_path -hold -from [get_ports {rst_n hresetn por_n}]

# ------------------------------------------------------------------------------
# Crossings between clk and hclk
# ------------------------------------------------------------------------------

# The clocks stay asynchronous in shift, and no chain crosses them. The bridge
# paths keep the functional bound of one capturing period, here 10 ns.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# Hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# ==============================================================================
# func.sdc
# Functional mode constraints of vse_tile
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk  -period 1000 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan flops load their functional input in this mode
set_case_analysis 0 [get_ports scan_en]

# Reset synchronizers and clock gates follow their own inputs in this mode
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# ------------------------------------------------------------------------------
# clk: AXI read master, north edge
# ------------------------------------------------------------------------------

set core [at_mean_arrival clk]

set axi_inputs  [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_araddr[*] axi_arid[*] axi_arlen[*] axi_rready}]

set_input_delay  {*}$core -max 400 $axi_inputs
set_input_delay  {*}$core -min 0   $axi_inputs
set_output_delay {*}$core -max 400 $axi_outputs
set_output_delay {*}$core -min 0   $axi_outputs

# ------------------------------------------------------------------------------
# clk: query and result links, west edge
# ------------------------------------------------------------------------------

set link_inputs  [get_ports {query_valid query_first query_data[*] result_ready}]
set link_outputs [get_ports {query_ready result_valid result_first result_last result_data[*]}]

set_input_delay  {*}$core -max 550 $link_inputs
set_input_delay  {*}$core -min 0   $link_inputs
set_output_delay {*}$core -max 550 $link_outputs
set_output_delay {*}$core -min 0   $link_outputs

# ------------------------------------------------------------------------------
# hclk: AHB-Lite slave, west edge
# ------------------------------------------------------------------------------

set fabric [at_mean_arrival hclk]

set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]

set_input_delay  {*}$fabric -max 1250 $ahb_inputs
set_input_delay  {*}$fabric -min 0    $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0    $ahb_outputs

# ------------------------------------------------------------------------------
# Scan ports, west edge
# ------------------------------------------------------------------------------

# Chains 0 to 14 shift on clk and chain 15 on hclk. The ports are idle in this
# mode but stay timed, with the budget of the links beside them.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_scan_inputs    [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_outputs   [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set fabric_scan_inputs  [get_ports {scan_in[15]}]
set fabric_scan_outputs [get_ports {scan_out[15]}]

set_input_delay  {*}$core   -max 550  $core_scan_inputs
set_input_delay  {*}$core   -min 0    $core_scan_inputs
set_output_delay {*}$core   -max 550  $core_scan_outputs
set_output_delay {*}$core   -min 0    $core_scan_outputs
set_input_delay  {*}$fabric -max 1250 $fabric_scan_inputs
set_input_delay  {*}$fabric -min 0    $fabric_scan_inputs
set_output_delay {*}$fabric -max 1250 $fabric_scan_outputs
set_output_delay {*}$fabric -min 0    $fabric_scan_outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# The reset inputs are asynchronous and enter two-flop synchronizers. Each
# carries a delay only so that its synchronizer counts as a timed endpoint.
set_input_delay -clock clk  0 [get_ports {rst_n por_n}]
set_input_delay -clock hclk 0 [get_ports {hresetn}]
set_input_delay -clock hclk 0 [get_ports {por_n}] -add_delay

# A reset must be seen within one period of the clock that samples it
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n por_n}]   -to [get_clocks clk]
set_max_delay 2500 -ignore_clock_latency -from [get_ports {hresetn por_n}] -to [get_clocks hclk]

# An asynchronous reset has no hold check
set_false_path -hold -from [get_ports {rst_n hresetn por_n}]

# ------------------------------------------------------------------------------
# Crossings between clk and hclk
# ------------------------------------------------------------------------------

# The clocks are asynchronous. The bridge holds its address, data and read
# data while the request or acknowledge passes a two-flop synchronizer, so the
# receiving side samples them no earlier than one of its own periods after the
# launch. Every crossing is bounded by that period.
set_max_delay 2500 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# Hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

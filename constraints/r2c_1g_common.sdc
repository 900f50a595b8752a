#==============================================================================
# r2c_1g_common.sdc : clocks, ports and exceptions of the 1 GHz grade
#==============================================================================
# Units are the kit's: ps and fF. The mode file sets r2c_mode (func or
# shift) and, for sign-off, r2c_test_value; the flow reads this file with
# neither test input held, so that shift paths are repaired too.

if {![info exists r2c_mode]} {
  set r2c_mode func
}

#------------------------------------------------------------------------------
# Clocks
#------------------------------------------------------------------------------
if {$r2c_mode eq "shift"} {
  set core_period 10000
  set ahb_period  10000
} else {
  set core_period 1000
  set ahb_period  2222
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk     -period $ahb_period  [get_ports hclk]

set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -setup 67 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

#------------------------------------------------------------------------------
# Test mode
#------------------------------------------------------------------------------
if {[info exists r2c_test_value]} {
  # Scan enable and test mode are static in each sign-off mode: 0 in func, 1 in shift.
  set_case_analysis $r2c_test_value [get_ports {scan_en test_mode}]
}

#------------------------------------------------------------------------------
# Drivers and loads
#------------------------------------------------------------------------------
# Timing models are written without the driving cell (r2c_ideal_drivers), as
# the next level puts its own driver in front of each port.
if {![info exists r2c_ideal_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

#------------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the port registers
#------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set core_reference [at_mean_arrival core_clk]
set ahb_reference  [at_mean_arrival hclk]

# row input, west edge
set row_inputs  [get_ports {row_tvalid row_tdata[*] row_tkeep[*] row_tlast row_tuser}]
set row_outputs [get_ports row_tready]
set_input_delay  {*}$core_reference -max 500 $row_inputs
set_input_delay  {*}$core_reference -min 0   $row_inputs
set_output_delay {*}$core_reference -max 445 $row_outputs
set_output_delay {*}$core_reference -min 0   $row_outputs

# column output, east edge
set col_inputs  [get_ports col_tready]
set col_outputs [get_ports {col_tvalid col_tdata[*] col_tkeep[*] col_tlast col_tid[*] col_tuser[*]}]
set_input_delay  {*}$core_reference -max 500 $col_inputs
set_input_delay  {*}$core_reference -min 0   $col_inputs
set_output_delay {*}$core_reference -max 445 $col_outputs
set_output_delay {*}$core_reference -min 0   $col_outputs

# AHB-Lite, north edge
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay  {*}$ahb_reference -max 1000 $ahb_inputs
set_input_delay  {*}$ahb_reference -min 0    $ahb_inputs
set_output_delay {*}$ahb_reference -max 1000 $ahb_outputs
set_output_delay {*}$ahb_reference -min 0    $ahb_outputs

# test, south edge; chains 0 to 6 are core_clk, chain 7 is hclk
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_reference -max 500 $core_scan_inputs
set_input_delay  {*}$core_reference -min 0   $core_scan_inputs
set_output_delay {*}$core_reference -max 445 $core_scan_outputs
set_output_delay {*}$core_reference -min 0   $core_scan_outputs
set_input_delay  {*}$ahb_reference  -max 1000 [get_ports {scan_in[7]}]
set_input_delay  {*}$ahb_reference  -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$ahb_reference  -max 1000 [get_ports {scan_out[7]}]
set_output_delay {*}$ahb_reference  -min 0    [get_ports {scan_out[7]}]

# test controls: held by case analysis in sign-off, timed in the flow. They
# change only between modes, so the flow gives them no budget of the func
# period: at 500 ps they reached the hclk registers against the one-period
# crossing bound and the repair spent 2,000 buffers on paths that sign-off
# never times.
if {![info exists r2c_test_value]} {
  set_input_delay  {*}$core_reference -max 0 [get_ports {scan_en test_mode}]
  set_input_delay  {*}$core_reference -min 0 [get_ports {scan_en test_mode}]
  # The layout holds each scan_out at 0 by an AND with scan_en. Both sign-off
  # modes hold scan_en constant, so no path starts at it there; in the flow
  # that gate path would be timed as a crossing into scan_out[7]'s hclk
  # budget.
  set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
}

# resets, asserted asynchronously
set_input_delay  {*}$core_reference -max 0 [get_ports core_rst_n]
set_input_delay  {*}$core_reference -min 0 [get_ports core_rst_n]
set_input_delay  {*}$ahb_reference  -max 0 [get_ports hresetn]
set_input_delay  {*}$ahb_reference  -min 0 [get_ports hresetn]

#------------------------------------------------------------------------------
# Exceptions
#------------------------------------------------------------------------------
# The resets assert asynchronously and are released through two-stage
# synchronizers; core_rst_n also forces row_tready and col_tvalid low through
# gates, so it reaches those ports too.
# Bound the assertion to one core_clk period, not a clock edge. The timer
# ends it at the synchronizers' clear pins; the own reset-paths check follows
# the clear arcs to every register (specification, section 2).
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n hresetn}]
# No hold or removal check on an asynchronous assertion.
set_false_path -hold -from [get_ports {core_rst_n hresetn}]

# core_clk and hclk are asynchronous. Every crossing is a synchronized
# request or acknowledge, or data held stable while the request is up, so the
# bound is one core_clk period and there is no hold relation.
# Bound core_clk to hclk crossings to one core_clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# Bound hclk to core_clk crossings to one core_clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# No hold relation from core_clk to hclk.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
# No hold relation from hclk to core_clk.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

#------------------------------------------------------------------------------
# Derates
#------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

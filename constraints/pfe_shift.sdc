# ============================================================================
# pfe_shift.sdc
# Scan shift mode constraints of pfe
# ============================================================================

# Units are those of the ASAP7 Liberty: ps and fF.

# ============================================================================
# Clocks
# ============================================================================

# The tester drives both clocks at 100 MHz in phase, so they are timed as
# related clocks; chains that pass from one domain to the other do so through
# a lockup latch.
create_clock -name clk_llc -period 10000.0 [get_ports clk_llc]
create_clock -name clk_cfg -period 10000.0 [get_ports clk_cfg]

set_clock_uncertainty -setup 27.0 [get_clocks {clk_llc clk_cfg}]
set_clock_uncertainty -hold  8.0  [get_clocks {clk_llc clk_cfg}]

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have a typical timing view only, so they take 10% either way.
set memories [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x28 */fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late  1.10 -cell_delay $memories

# ============================================================================
# Port environment
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Port budgets count from the mean clock arrival at the registers. Before the
# clock tree the helper gives the plain clock, after it a reference pin.
source /opt/signoff/sdc.tcl
set llc_outside [at_mean_arrival clk_llc]
set cfg_outside [at_mean_arrival clk_cfg]

# ============================================================================
# clk_llc ports
# ============================================================================

# Scan enable (south edge)
# scan_en is left free in shift, so that its path to the SE pin of every scan
# flop and the test enable of every clock gate is timed against its budget.
# Functional paths are then timed too, at the shift period.
set_input_delay  {*}$llc_outside -max 5000.0 [get_ports scan_en]
set_input_delay  {*}$llc_outside -min 0.0    [get_ports scan_en]

# Scan chains (south edge)
set_input_delay  {*}$llc_outside -max 5000.0 [get_ports scan_in*]
set_input_delay  {*}$llc_outside -min 0.0    [get_ports scan_in*]
set_output_delay {*}$llc_outside -max 5000.0 [get_ports scan_out*]
set_output_delay {*}$llc_outside -min 0.0    [get_ports scan_out*]

# Access, eviction and prefetch ports
set llc_inputs  [get_ports {acc0_* acc1_* evict_* pf_ready}]
set llc_outputs [get_ports {pf_valid pf_line0* pf_line1*}]
set_input_delay  {*}$llc_outside -max 5000.0 $llc_inputs
set_input_delay  {*}$llc_outside -min 0.0    $llc_inputs
set_output_delay {*}$llc_outside -max 5000.0 $llc_outputs
set_output_delay {*}$llc_outside -min 0.0    $llc_outputs

# ============================================================================
# clk_cfg ports
# ============================================================================

# Configuration packets in and out
set cfg_inputs  [get_ports {cfg_in_valid cfg_in_data* cfg_out_ready}]
set cfg_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_data*}]
set_input_delay  {*}$cfg_outside -max 5000.0 $cfg_inputs
set_input_delay  {*}$cfg_outside -min 0.0    $cfg_inputs
set_output_delay {*}$cfg_outside -max 5000.0 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0.0    $cfg_outputs

# ============================================================================
# Asynchronous reset inputs
# ============================================================================

# Each reset input reaches only the first stage of its own two-stage reset
# synchronizer. The bound of one clk_llc period keeps its arrival within one
# cycle of either clock.
set reset_ports [get_ports {rst_llc_n rst_cfg_n}]
set_max_delay 892.8 -ignore_clock_latency -from $reset_ports
# A reset input is asynchronous to the tester clocks, so it has no hold relation.
set_false_path -hold -from $reset_ports

# ============================================================================
# Crossings between clk_llc and clk_cfg
# ============================================================================

# The configuration handshake is a four-phase request and acknowledge. Each
# level enters a two-stage synchronizer. The data registers of a transfer load
# on the same edge as the level that announces them and hold until the other
# side has answered, and the receiver reads them only after the level has
# passed both stages. The bounds are those of the functional mode. The D
# paths of the crossings are timed in shift as well, and the two clock trees
# are not balanced against each other, so these paths keep no hold relation
# here either.
set request_level   [get_cells u_cfg_endpoint.cfg_request*]
set request_fields  [get_cells {u_cfg_endpoint.request_write* u_cfg_endpoint.request_address* u_cfg_endpoint.request_data*}]
set request_sync    [get_cells u_reg_block.u_request_sync.stage1*]
set status_levels   [get_cells {u_reg_block.llc_acknowledge* u_reg_block.llc_in_reset*}]
set response_fields [get_cells {u_reg_block.response_data* u_reg_block.response_error*}]
set status_sync     [get_cells u_cfg_endpoint.u_status_sync.stage1*]

# Request level into the register block's synchronizer
set_max_delay 892.8 -ignore_clock_latency -from $request_level -to $request_sync
# The request level is asynchronous in function and unused in shift.
set_false_path -hold -from $request_level -to $request_sync

# Request write flag, address and data, read in clk_llc once the request is seen
set_max_delay 892.8 -ignore_clock_latency -from $request_fields -to [get_clocks clk_llc]
# They load with the request and settle a full clk_llc cycle before use.
set_false_path -hold -from $request_fields -to [get_clocks clk_llc]

# Acknowledge and reset indicator into the endpoint's synchronizer
set_max_delay 892.8 -ignore_clock_latency -from $status_levels -to $status_sync
# The status levels are asynchronous in function and unused in shift.
set_false_path -hold -from $status_levels -to $status_sync

# Response data and error, read in clk_cfg once the acknowledge is seen
set_max_delay 892.8 -ignore_clock_latency -from $response_fields -to [get_clocks clk_cfg]
# They load with the acknowledge and settle a full clk_cfg cycle before use.
set_false_path -hold -from $response_fields -to [get_clocks clk_cfg]

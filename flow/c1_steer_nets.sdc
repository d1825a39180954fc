# ============================================================================
# c1_steer_nets.sdc
# Arrival times at the steering's nets in C0
# ============================================================================

# The slot flops' outputs come early in the cycle. The allocations and the
# sides come late, from the search and from the 96-entry side reduction, so
# synthesis puts them last in the cones. Times are those of C0's sign-off at
# SS in func mode, rounded down, against a virtual clock of C0's period.
create_clock -name steer -period 892.8

set_input_delay 120 -clock steer [all_inputs]
set_input_delay 600 -clock steer [get_ports {pending_a_next pending_b_next}]
set_input_delay 350 -clock steer [get_ports {slot_a_new_side slot_b_new_side read0_macro* read1_macro*}]
set_output_delay 100 -clock steer [all_outputs]

# eco route
# The windowed route of s05 grew past the machine's 47 GB in its first pass at
# the top and was stopped by the system, so the top's ECO routes on the whole
# grid, as the stage did in s04, with the route stage's passes.
set eco_route_window 0
set eco_route_end_iteration 64

# clock balance after routing
# The partitions' insertion comes from their final clock report, as the clock
# balance check reads it. A delay buffer above a partition pin stands 2 um
# into the channel, off the partition's edge.
set partition_final_clock_report $partition_build/reports/6_final_clock.rpt
set balance_clock clk
set balance_goal 3.0
set balance_buffer BUFx4_ASAP7_75t_L
set balance_pin_lift 2.0
set balance_chain_limit 3
set balance_tap_sizes {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# clock centring in the later rounds
# A round centres the clock when the partitions' mean offset from the top's
# mean is over this at either corner, and stops at half of it. The layer
# stage's route comes after the last round and moved four partitions' pins
# 1.7 ps later in s21, which took the mean at SS from +1.5 to +2.3 ps against
# the check's 2 ps.
set balance_centre_limit 1.0
# After the first round's route of s23 the partitions spread over 18.1 ps at
# FF, and one sweep over taps of BUFx4 and up could not bring the early ones
# within the tolerance less the centring limit. A trial on that round's
# database did so in its second sweep with BUFx2 and BUFx3 taps as well.
set balance_centre_sweeps 3
set balance_centre_tap_sizes [concat {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L} $balance_tap_sizes]

# changed nets timed from their placement estimate
# Each pass estimates the nets that the repair changed and repairs again.
set eco_wire_passes 2

# REPAIR EFFORT
# After global routing the setup repair works on the worst tenth of the failing endpoints, as after
# the tree, because a repair of every endpoint of the top takes longer than the routing itself.
set ::env(TNS_END_PERCENT) 10


# REPAIR MARGINS
# With the slew and capacitance margins of 20% that placement and the tree use, the repair after global routing
# stopped twice with GRT-0183, a heap underflow in the incremental router's maze search, on a net that the repair had
# just made (top-23 and a trial top on the bank's early views; taking the tree's non-default rules off did not help).
# Top-22 and top-23's second attempt repaired here without margins and did not stop, so this stage repairs to the
# limits themselves. It is no cure: top-24, on bank-13's views, stopped the same way without them (pending, top_grt_crash).
set ::env(SLEW_MARGIN) ""
set ::env(CAP_MARGIN) ""

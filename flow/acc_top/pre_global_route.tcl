# REPAIR EFFORT
# After global routing the setup repair works on the worst tenth of the failing endpoints, as after
# the tree, because a repair of every endpoint of the top takes longer than the routing itself.
set ::env(TNS_END_PERCENT) 10

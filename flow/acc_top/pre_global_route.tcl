# REPAIR EFFORT
# After global routing the setup repair works on the worst tenth of the failing endpoints, as after
# the tree, because a repair of every endpoint of the top takes longer than the routing itself.
set ::env(TNS_END_PERCENT) 10

# CLOCK NET RULES
# On a trial top (bank-12's early views, 20% slew margin), the repair after global routing stopped with GRT-0183, a
# heap underflow in the incremental router's maze search, on a net it had just made. The tree builder gives the
# trunk's nets a non-default rule of double spacing, and the underflow has been seen to go away once those rules are
# taken off; the clock nets are then routed at the default spacing.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "pre_global_route: non-default rules taken off $ndr_nets nets"

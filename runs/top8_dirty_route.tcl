# Clock nets lose their wide-wire rules before global routing, which otherwise drops them one net
# at a time and starts its overflow passes again for each (run top-8, dirty routing).
set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "dirty_route: $cleared nets without their non-default rule"

# The flow's incremental global routing after power recovery has no -allow_congestion of its own.
rename global_route global_route_flow
proc global_route {args} {
  if {"-start_incremental" ni $args && "-allow_congestion" ni $args} {
    lappend args -allow_congestion
  }
  global_route_flow {*}$args
}

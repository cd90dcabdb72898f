# Top global route: layer adjustments and the router

# Nets between partitions have pins on M4 and M5 only, so the global router keeps them on M4 and above, while
# FastRoute's first, two-dimensional pass counts M2 and M3 as well. The spine then looked routable in two
# dimensions and overflowed on M4 and M6 once layers were assigned. CUGR routes in three dimensions. M2 and M3
# are held to what the dense top rows leave after pin access. M6 and M7 keep their whole capacity: with 10% taken
# off, CUGR left M7 over the banks almost unused (4 guides over bank 1) and sent nets round the die through the
# channels and core margins, 500 to 900 um out of their way.
set route_adjustments {M2 0.65 M3 0.4 M4 0.15 M5 0.15 M6 0.0 M7 0.0}


# Global route with CUGR, which routes in three dimensions. Its overflow goes to reports/NAME.overflow.rpt and is
# returned.
proc route_globally {name} {
  global route_adjustments top_routing_layer clock_routing_layers
  set_routing_layers -signal M2-$top_routing_layer -clock $clock_routing_layers
  dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  tee -variable routing {global_route -use_cugr -allow_congestion -verbose}
  if {![regexp {Total wire overflow:\s+([0-9]+)} $routing -> overflow]} {
    error "route: no overflow figure in the global router's report"
  }
  set path $::env(BUILD)/reports/$name.overflow.rpt
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts $channel "$name: global route overflow $overflow"
  close $channel
  puts "$name: global route overflow $overflow"
  return $overflow
}

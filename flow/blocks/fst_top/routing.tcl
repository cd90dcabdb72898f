# Top routing procs

# Global route with CUGR, which routes in three dimensions. Its overflow goes to reports/NAME.overflow.rpt and is
# returned.
proc route_globally {name} {
  global route_adjustments top_routing_layer
  set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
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

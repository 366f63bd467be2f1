# A detailed route that stops with violations left goes on from its own wires when called again, so
# the route is called again while its report lists any, up to four calls in all.
proc route_until_clean {report route_args stage} {
  set calls 1
  while {[set left [route_violations $report]] > 0 && $calls < 4} {
    puts "$stage: $left violations left after routing call $calls, calling again"
    detailed_route {*}$route_args
    incr calls
  }
  if {$left > 0} {
    utl::error FLW 81 "$stage: $left router violations left after $calls calls"
  }
}

proc route_violations {report} {
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

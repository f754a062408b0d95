# crossings between the functional clocks
# Every path between two of these clocks ends on a synchronizer's first stage or on a register that
# loads held data only after a synchronizer has shown its request. Each carries one core period from
# the source register, so that a Gray step or a held word settles before the synchronized request
# that announces it, and hold is not checked because the sample comes two or more cycles later.
foreach from $crossing_clocks {
  foreach to $crossing_clocks {
    if {$from eq $to} {
      continue
    }
    set_max_delay 941 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}

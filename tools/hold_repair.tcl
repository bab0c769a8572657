# post-route hold repair of the top. laypnr's repair_timing -hold also pads ends that already meet the
# margin unless -hold_missed_only is given: on the freeze run's top, two ends under 8 ps took 210 buffers and
# 25 resized cells spread over five modules, and with the option the same two took 2 buffers
proc repair_hold_ends {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

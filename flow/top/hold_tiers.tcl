# Hold delay cells at FF, large deficits first, for the hold stages of both
# modes (flow/top/hold.tcl, flow/top/scan_hold.tcl).
# Each crossing from the control clock took a chain of up to 12 BUFx2,
# over 1,100 of them in the west 100 um of the control registers' row
# channel, where the global route overflowed. An HB4xp67 gives 2.6 times
# the delay of a BUFx2 for 1.4 times its area. But most endpoints lack no
# more than the margin: the output registers behind the fh ready ports and
# the input pipeline's registers took an HB4xp67 each on the first run with
# the setup guard, which costs every path into them 115 to 124 ps at SS
# (-93.6 ps into fh3_data[32] behind two) for 38 ps at FF. So HB4xp67 only
# lifts the endpoints further than 25 ps short to -25 ps, 128 of 2,704 on
# run 3's 10_timing, and HB1xp67 (15 ps at FF, 30 ps at SS) does the rest.
# The nets of the setup guard (flow/top/common.tcl) are held throughout.
proc repair_hold_in_tiers {name} {
  global out hold_buffer_percent
  set guarded [hold_setup_guard $out/10_timing.setup_guard.txt]
  unset_dont_use [get_lib_cells HB4xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin -25.0 -max_buffer_percent $hold_buffer_percent -verbose
  set_dont_use [get_lib_cells HB4xp67_ASAP7_75t_*]
  unset_dont_use [get_lib_cells HB1xp67_ASAP7_75t_*]
  repair_hold $name
  release_setup_guard $guarded
}

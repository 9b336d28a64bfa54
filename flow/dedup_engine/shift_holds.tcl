# Reset paths of shift mode, for the flow's functional session
#
# Shift mode clocks the reset ports and holds them into the synchronizers'
# first stages, a check that the functional constraints leave out. Those
# paths get a floor of 90 ps here, above the 84 ps that shift mode asked
# of the first routed layout.
set_min_delay 90 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}] \
  -to [get_pins {u_core_reset_sync.stage1_n*/D u_ring_reset_sync.stage1_n*/D}]

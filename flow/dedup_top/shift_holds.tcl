# Reset paths of shift mode, for the flow's functional session
#
# Shift mode counts the reset ports from a mean clock arrival some 90 ps
# earlier than functional mode's, and sign-off read -29.5 ps of hold there
# into the ingress synchronizer. The paths into the synchronizers' first
# stages get a floor of 140 ps here.
set_min_delay 140 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}] \
  -to [get_pins {u_core_reset_sync.stage1_n*/D u_ingress_reset_sync.stage1_n*/D
                 u_egress_reset_sync.stage1_n*/D u_ring_reset_sync.stage1_n*/D}]

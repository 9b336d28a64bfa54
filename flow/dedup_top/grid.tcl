# dedup_top power grid: rails, straps up to M9, engines joined at their M6 pins
#
# The supply comes from bump pads on the M9 straps (flow/dedup_top/bumps.py).
# M8 and M9 carry no signals, so they run a dense mesh of straps just under
# the layers' 2 um width limit: the four engines draw about 1.2 A a rail
# over 0.24 mm2, and straps of 1.6 um at 25 um dropped 7.4% there.

set top_pitch 6.4
set top_width 1.92

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine and straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing [expr {$top_pitch / 2 - $top_width}] -pitch $top_pitch -offset 1.04
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing [expr {$top_pitch / 2 - $top_width}] -pitch $top_pitch -offset 1.04
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stock via arrays above M6 break the cut spacing rules, so these
# pairs get wider cut pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# engines: the M7 straps of the core grid land on their M6 pins
# The halo keeps the channels' M6 straps, whose ends cover the vias
# to M7, off the engines' obstructions.
define_pdn_grid -name engine -voltage_domains CORE -macro -cells {dedup_engine} -halo {0.5 0 0.5 0}
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078

pdngen

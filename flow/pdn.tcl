add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: M1 and M2 rails, M5 and M6 straps, M8 and M9 straps as the
# block's supply pins. M7 straps sit only under the M9 straps: M6 and M8 run
# the same way, and a stack from the narrow M5 straps breaks the M6 and M7
# width tables, so these are the via stacks' landing.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
# The bumps feed M9 at 0.4 ohm a square, so M8 and M9 are as wide as the
# rules allow and 7.2 um apart. At 1.6 um and 21.6 um apart the north-east
# corner dropped 5.4% on VSS.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.6 -pitch 7.2 -offset 6.5
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 6.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 6.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the default V6 arrays stand 34 nm apart and the deck wants 45, and the
# default V8 arrays break the M8 to M9 rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# memories: the core grid stops at their halos, so M5 straps of their own
# cross the M4 supply rails, twice as dense as the core's, and meet the M6
# straps above
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.42
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}


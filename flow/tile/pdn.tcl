# vlsu_tile power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The M6 straps are the tile's supply pins. The top's vertical M7 straps
# cross them over the whole tile and drop vias onto them.
define_pdn_grid -name tile -voltage_domains CORE -pins {M6}

# Rails on every row boundary
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps
# Most of the drop is in the rails and their via stacks up to M5, so the M5
# pitch sets it. A VDD and VSS pair every 2.7 um on M5 and every 10.8 um on
# M6 held the routed tile to 0.18% at 1.25 times the gather power, against
# its 0.5% share (5.4 um on M5 gave about 1.0% in the first estimate).
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.35

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

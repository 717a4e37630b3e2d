add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# rails and a M5 and M6 mesh for the top's cells, M7 to M9 over the whole die
define_pdn_grid -name {top} -voltage_domains {CORE}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.3}
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
# M8 and M9 carry no signals, so they are nearly covered: straps at the kit's widest (2.0 um), a
# 1.0 um apart. The partitions' current enters their M6 pins between the M7 straps, and M7 every
# 5.4 um takes it there at half the distance of the 10.8 um pitch. Re-solved on run 032's routed
# top with sign-off's resistances and power, the drop fell from 6.54% to 1.89% on VDD (2.52% with
# the wide M8 and M9 alone); the M8 and M9 straps of 1.6 um every 25 um had dropped 45.8 mV.
add_pdn_stripe -grid {top} -layer {M7} -width {0.288} -spacing {0.384} -pitch {5.4} -offset {2.0}
add_pdn_stripe -grid {top} -layer {M8} -width {2.0} -spacing {1.0} -pitch {6.0} -offset {4.0}
add_pdn_stripe -grid {top} -layer {M9} -width {2.0} -spacing {1.0} -pitch {6.0} -offset {4.0}
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}
# spread the cuts, or pdngen's via arrays break the cut spacing of V6 and the wires of V8
add_pdn_connect -grid {top} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {top} -layers {M7 M8}
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch {0.114 0.114}

# the M7 straps land on the partitions' M6 supply pins. With a halo of 1.08 um the M5 straps
# ended too close to the VDD rail of the row under each partition for a via, and that rail was
# fed only from its ends (151 mV of drop on it, run 027); at 0.54 um it gets its vias.
define_pdn_grid -name {partitions} -voltage_domains {CORE} -macro -cells {tc_bank tc_tag} \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid {partitions} -layers {M6 M7} -cut_pitch {0.078 0.078}

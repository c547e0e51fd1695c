# kvc_top power grid, M1 to M7

# Supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# The M5 and M6 straps stop at the slices, whose abstracts block M1 to M6, so
# they cover the band. The M7 straps run across the whole die and are the top's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# One VDD and one VSS strap every 5.4 um, at half run 11's width. At 10.8 um run 11 dropped
# 2.95% (VDD) inside u_slice_nw, where each slice's current reaches its M6 pins only at the M7
# crossings. With straps of run 11's width every 5.4 um, run 12's global route was still in
# overflow iterations after an hour (its tree was new too), so these keep to about the M7
# tracks that run 11's straps took.
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 0.128 -pitch 5.4 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default via arrays between M6 and M7 stand 34 nm apart, and the rules want 45.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# Slices
# Their M6 supply pins are joined from the M7 straps above.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells kvc_slice -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}

# Register files
# Their supply pins are M4 bars across the whole macro, reached from the M5 straps above.
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid regfile -layers {M4 M5}

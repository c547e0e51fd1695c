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
# One VDD and one VSS strap every 2.7 um. Sign-off draws each slice's current at the centre of
# its M6 pins, and at 5.4 um the pins carried it up to 2.4 um to the nearest strap (2.27% on
# VDD and 2.46% on VSS in run 14; runs/run15-top-grid.rst). The signal router used under 2% of
# M7. The offset keeps every strap whole inside the core.
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 0.128 -pitch 2.7 -offset 0.264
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

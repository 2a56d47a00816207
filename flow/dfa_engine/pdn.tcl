add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rows, M5 straps and the M8 and M9 mesh
# The mesh stood every 20 um until the first routed top's sign-off run (runs/014) read 6.9% of drop at the record
# memory and 4.0% at the clusters against the top's 2%. At 10 um (run 015) the record memory still read 4.9%, fed by
# three via stacks from M8, and the lower clusters 3.0%, so the mesh now stands every 5 um: twice the stacks down to
# the clusters' M5 straps and half the M8 run to each stack. Signals stop at M7, so the mesh costs no tracks.
# A stack from an M5 strap to an M8 strap of 1.6 um left M6 pads 1.6 um tall, and the deck allows 0.64
# (M6.W.2, 469 markers in a fifth of the die in run 014), so M8 is 0.6 um wide; M9 above it, fed at every strap,
# carries the current across the die.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 0.6 -spacing 0.4 -pitch 5.0 -offset 2.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 5.0 -offset 2.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# pdngen's default via arrays break the cut spacing above M6, hence the explicit cut pitches
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs
# The core's M5 straps, every 5.4 um, gave the record memory two straps of each supply and three stacks to M8. Over
# the SRAMs, M5 straps every 1.08 um, clear of the pin edge, take the macros' M4 stripes up to every M8 strap.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeregfile_64x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 1.2
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078}

# clusters
# The mesh drops onto the clusters' M5 supply straps.
define_pdn_grid -name clusters -voltage_domains CORE -macro -cells {dfa_cluster} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid clusters -layers {M5 M8} -cut_pitch {0.078 0.078}

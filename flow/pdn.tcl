# Power grid

source flow/setup.tcl
load_stage pins

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps from M5 to M9, pins on M8 and M9
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYERS)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
# M8 and M9 carry no signals, so they run at half the pitch of the first grid:
# at 21.6 um the top 21.6 um of the core hung off one M8 pair, and the history
# banks there dropped 5.7% (runs/ir_drop.rst).
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 cuts to the deck's 45 nm, which the default array breaks.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
# Space the V8 cuts so that the GDS writer keeps them whole.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Memories: M5 straps at half the core pitch drop to each macro's M4 supply
# pins, so that a history bank takes three strap pairs and not one or two. The
# straps keep about 1.8 um off both edges, because straps nearer the pin edge
# took the tracks that the pin wires fan out on, and global routing overflowed there.
set halo $::env(MACRO_HALO)
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeregfile_128x64} \
    -orient {R0 MY} -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.9 -number_of_straps 3
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram_256x128} \
    -orient {R0 MY} -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.52 -offset 2.0 -number_of_straps 6
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

save_stage pdn

# Top power grid

# Supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6 as in the partitions, then M7
# straps over everything and the M8 and M9 mesh under the bumps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Put a VSS and VDD pair of M7 straps over the middle of every partition
# (x 177.483 and 304.443 um), because the analysis draws a partition's
# current from the middle of each M6 pin. The partitions stand 126.96 um
# apart, twelve pitches of 10.58, so move these with the partitions.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 10.58 -offset 6.627

# Signals stop at M7, so M8 and M9 carry only supply. A pair every 6.25 um,
# four times the first mesh, keeps a strap of each net under every bump pad
# and repeats exactly on the 50 um bump grid.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.525 -pitch 6.25 -offset 22.6
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.525 -pitch 6.25 -offset 22.6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the cuts above M6 to the deck's rule, which the default arrays break
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the partitions' M6 supply pins to the M7 straps from above. The
# halo of 1 um below and above each partition keeps the core grid's M5 and
# M6 straps off its pin edge: with none, an M6 strap ran 0.21 um above the
# north partitions' pin edge and the M5 straps came down to it, and 35 M5
# wires into partition pins beside those strap ends kept a spacing
# violation through five stubborn-tile iterations of detailed routing
# (top-route-02). The first rows start 2 um from the partition, so every
# rail still meets its straps.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells shard \
  -orient {R0 MX} -halo {0.0 1.0 0.0 1.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# Join the M5 straps to the register files' M4 supply pins where they cross
define_pdn_grid -name register_files -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeregfile_64x64} -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid register_files -layers {M4 M5}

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

# Offset the M5 pairs so that one ends 0.2 um inside the east end of the
# rows between the command queue's register files. The rows there end 2 um
# from the east register file. At the old offset the VDD strap by that end
# fell into the register files' halo and was cut, so the rails' east ends
# were fed from 5.4 um away and a clock repeater there dropped 2.05%
# (top-route-07).
set block [ord::get_db_block]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set queue_east [[$block findInst u_command_path.u_command_queue.u_low_macro.g_128.u_macro] getBBox]
set rows_end [expr {[ord::dbu_to_microns [$queue_east xMin]] - $::env(MACRO_ROWS_HALO_X)}]
set m5_width 0.12
set m5_spacing 0.072
set vss_middle [expr {$rows_end - 0.2 - $m5_width - $m5_spacing - $m5_width / 2.0}]
set m5_offset [expr {fmod($vss_middle - $core_left, 5.4)}]
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch 5.4 \
  -offset [format %.3f $m5_offset]
utl::info FLW 951 [format "pdn: M5 pairs every 5.4 um from %.3f, VDD ending 0.2 um inside the rows at x %.3f" \
  $m5_offset $rows_end]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Put a VDD and VSS pair of M7 straps over the middle of every partition,
# because the analysis draws a partition's current from the middle of each
# M6 pin. The pitch splits the distance between the two partition columns
# into whole steps of at most 10.58 um.
proc middle_x {block name} {
  set box [[$block findInst $name] getBBox]
  return [expr {[ord::dbu_to_microns [expr {[$box xMin] + [$box xMax]}]] / 2.0}]
}
set west_middle [middle_x $block u_shard0]
set east_middle [middle_x $block u_shard2]
set m7_width 0.544
set m7_spacing 0.448
set m7_steps [expr {int(ceil(($east_middle - $west_middle) / 10.58))}]
set m7_pitch [expr {round(($east_middle - $west_middle) / $m7_steps * 1000.0) / 1000.0}]
set m7_offset [expr {fmod($west_middle - ($m7_width + $m7_spacing) / 2.0 - $core_left, $m7_pitch)}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset [format %.3f $m7_offset]
utl::info FLW 951 [format "pdn: M7 pairs every %.3f um from %.3f, centred on x %.3f and %.3f" \
  $m7_pitch $m7_offset $west_middle $east_middle]

# Signals stop at M7, so M8 and M9 carry only supply. A pair every 6.25 um,
# four times the first mesh, keeps a strap of each net under every bump pad
# and repeats exactly on the 50 um bump grid. The straps have the layers'
# maximum width of 2 um, which costs no signal track. They keep the centres
# of the 1.6 um straps, so the bump feed points stay where they were.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 22.6
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 22.6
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

# Give each register file M5 straps of its own, four pairs across the
# macro, joined to its M4 supply pins and to the M6 straps above. With the
# core's 5.4 um pitch one pair crossed the reorder buffer's register file
# near one end, and its pins, fed from there, dropped 2.64% in top-route-03.
define_pdn_grid -name register_files -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeregfile_64x64} -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

# Give each register file three M7 pairs of its own, joined to the M6
# straps below and the M8 mesh above. The core's M7 pairs fell 4 to 6 um
# beside each register file's middle, so its 7.5 mW (sign-off's power at
# the peak workload) ran that far along the M6 straps, and the reorder
# buffer's register file dropped 1.84% on VSS (top-route-07). The core's
# M7 straps inside the halo give way to these.
add_pdn_stripe -grid register_files -layer M7 -width 0.544 -spacing 0.448 -pitch 2.8 -offset 0.8
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid register_files -layers {M7 M8} -cut_pitch {0.078 0.078}

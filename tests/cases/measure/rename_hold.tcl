# Hold buffers under the top's delay cell names

read_db $::env(MUTATE_INPUT)
set block [ord::get_db_block]

# Rename every hold<N> buffer to the names of the top's delay cell rounds,
# alternating the global route and ECO prefixes
set count 0
foreach inst [$block getInsts] {
  if {![regexp {^hold(\d+)$} [$inst getName] -> number]} continue
  set prefix [expr {$count % 2 ? "hold_delay_eco" : "hold_delay_grt"}]
  $inst rename ${prefix}_$number
  incr count
}
puts "rename_hold: $count buffers renamed"
if {$count == 0} {
  puts "rename_hold: no hold<N> buffer in $::env(MUTATE_INPUT)"
  exit 1
}
write_db $::env(MUTATE_OUTPUT)

# Standard cells swapped to SLVT

read_db $::env(MUTATE_INPUT)
set db [ord::get_db]
set swapped 0
set cells 0

# Swap every LVT and RVT cell that has an SLVT twin
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cells
  if {![regexp {^(.*_ASAP7_75t_)[LR]$} [$master getName] -> base]} continue
  set twin [$db findMaster ${base}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "swap_slvt: $swapped of $cells cells swapped to SLVT"
write_db $::env(MUTATE_OUTPUT)

# Hold repair with a wide margin

# Load the slow corner and the shard's functional constraints
set platform /opt/orfs/flow/platforms/asap7
foreach vt {L R SL} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_SS_nldm_$date.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(MUTATE_INPUT)
read_sdc $::env(MUTATE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Ask for 150 ps of hold margin, far beyond what the shard needs, so that
# repair_timing inserts thousands of its own hold<N> buffers
repair_timing -hold -hold_margin 150 -max_buffer_percent 100 -allow_setup_violations
write_db $::env(MUTATE_OUTPUT)

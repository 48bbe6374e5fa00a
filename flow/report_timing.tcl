# Timing of a saved stage at the slow corner in functional mode, as sign-off reads it
set platform $::env(FLOW_PLATFORM)
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,SL}VT_SS_*.lib*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(FLOW_ODB)
read_sdc $::env(FLOW_MODE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# SUMMARY
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1

# Setup of the paths from res_ready at SS, functional mode, on a final layout
set platform $::env(FLOW_PLATFORM)
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,SL}VT_SS_*.lib* \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_*.lib*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             fakeram_256x64.lef fakeram_256x128.lef} {
  read_lef $platform/lef/$lef
}
read_def $::env(ECO_DEF)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

# PATHS FROM THE RESULT PORT
report_checks -path_delay max -from [get_ports res_ready] -group_path_count 5 -format end -digits 1
report_checks -path_delay max -from [get_ports res_ready] -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -from [get_ports res_ready] -digits 1

# WHOLE DESIGN
report_wns -digits 1
report_worst_slack -min -digits 1

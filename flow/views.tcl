# Timing view and parasitics of the final layout at one corner. Each corner
# is written in a session of its own: with several corners loaded, a model
# takes the slow clock-to-output at the fast corner too.
set platform $::env(FLOW_PLATFORM)
set corner $::env(FLOW_CORNER)
set name [string tolower $corner]
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,SL}VT_${corner}_*.lib*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(FLOW_ODB)

# The model SDC is the functional one without its set_driving_cell lines,
# because the model would count the clock port's driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(FLOW_MODEL_SDC)

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_VIEWS)/aod_$name.spef
read_spef $::env(FLOW_VIEWS)/aod_$name.spef

# MODEL
report_clock_latency
write_timing_model -library_name aod_$name $::env(FLOW_VIEWS)/aod_$name.lib

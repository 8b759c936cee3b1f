# Lugano-CAL extraction of a routed database, in a session of its own
#
# Reads the database named by EXTRACT_DB and writes the SPEF named by EXTRACT_SPEF. Extraction drops the
# router's patches from the database it works on, so this session writes no database.

source flow/settings.tcl
set_thread_count $threads
read_db $::env(EXTRACT_DB)

# Give each cut layer the platform's via resistance
# The technology LEF has none, so the extractor would take every via as a short. The platform states them
# for estimates (setRC.tcl, in kilohms); the database holds ohms.
set channel [open $platform_dir/setRC.tcl]
set rules [read $channel]
close $channel
set found 0
foreach {line layer kilohms} [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)} $rules] {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000}]
  incr found
}
if {$found < 8} {
  error "found $found via resistances in $platform_dir/setRC.tcl, expected V1 to V8"
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)

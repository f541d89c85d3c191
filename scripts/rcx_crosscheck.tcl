# Extraction of a routed DEF by OpenROAD's extractor, to compare with the
# flow's own extraction. It reads the LEF files in RCX_LEFS (a Tcl list),
# the DEF in RCX_DEF, gives the cut layers the resistances of the kit's RC
# settings (kilohms there, ohms in the database), and writes RCX_SPEF.
# Run with: openroad -no_splash -no_init -exit scripts/rcx_crosscheck.tcl
# Time the result with scripts/stage_metrics.tcl and METRICS_SPEF.

foreach name {PLATFORM_DIR RCX_LEFS RCX_DEF RCX_SPEF} {
  if {![info exists ::env($name)]} {
    puts "rcx_crosscheck: error: $name is not set"
    exit 1
  }
}
set platform_dir $::env(PLATFORM_DIR)
if {[catch {
  foreach lef $::env(RCX_LEFS) { read_lef $lef }
  read_def $::env(RCX_DEF)
  set file [open $platform_dir/setRC.tcl]
  set text [read $file]
  close $file
  set count 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohms]} {
      set layer [[ord::get_db_tech] findLayer $via]
      if {$layer eq "NULL"} { error "no cut layer $via in the technology" }
      $layer setResistance [expr {$kohms * 1000.0}]
      incr count
    }
  }
  if {$count == 0} { error "no via resistance in $platform_dir/setRC.tcl" }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(RCX_SPEF)
} message]} {
  puts "rcx_crosscheck: error: $message"
  exit 1
}
puts "rcx_crosscheck: $count cut layers with the kit's resistance; wrote $::env(RCX_SPEF)"

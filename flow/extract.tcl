# Parasitic extraction

source [file join [file dirname [info script]] common.tcl]

# Hand the extraction to OpenROAD's own extractor, which sign-off runs, on the final DEF
# The router's extractor reads the same metal differently: 13 to 27% high on short M2 and M3 nets, 5 to 8%
# low on long M6 and M7 wires, and 1.5% low on resistance. On the routed top that moved the worst hundred
# endpoint slacks by -10 to +6 ps against sign-off.
# The timing ECO hands in its own DEF and takes one SPEF back.
set layout_def [expr {[info exists ::env(EXTRACT_DEF)] ? $::env(EXTRACT_DEF) : [file join $build_dir final.def]}]
set outputs [expr {[info exists ::env(EXTRACT_SPEF)] ? [list $::env(EXTRACT_SPEF)] : \
  [list [file join $build_dir slow.spef] [file join $build_dir fast.spef]]}]
if {![info exists ::env(EXTRACT_SESSION)]} {
  set session_log [file join $build_dir extract_openroad.log]
  step "extracting $layout_def in OpenROAD, log $session_log"
  foreach output $outputs {
    file delete $output
  }
  exec env EXTRACT_SESSION=1 openroad -no_splash -no_init -threads 4 -exit -log $session_log \
    [file normalize [info script]] > /dev/null 2>@ stderr
  foreach output $outputs {
    if {![file exists $output]} {
      error "extraction wrote no $output"
    }
  }
} else {
  read_lefs
  read_def $layout_def

  # Give each cut layer the via resistance in ohms that sign-off gives it, as the kit's LEF has none
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }

  # Extract with the first and only model of the platform's rules
  # The kit gives one set of rules, so the slow and the fast file hold the same parasitics.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]

  # Write one file per timing corner
  foreach output $outputs {
    write_spef $output
    step "wrote $output"
  }
}

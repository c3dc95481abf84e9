# Modes and corners

source [file join [file dirname [info script]] lib.tcl]

# Liberty files of one corner, the macro last
proc kit_liberty_files {corner} {
  global lib_dir
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach {group date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz
                                 SEQ 220123 .lib SIMPLE 211120 .lib.gz} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}${suffix}
    }
  }
  lappend files $lib_dir/fakeram7_256x256.lib
  return $files
}

# Read the flow, reduced and shift constraints, as ::clock_tree_built stands
proc read_mode_sdc {} {
  global flow_dir
  set flow_sdc $::env(PNR_SDC)
  if {![file exists $flow_sdc]} {
    error "flow: constraints $flow_sdc not found"
  }
  read_sdc -mode flow $flow_sdc
  read_sdc -mode reduced [file join $flow_dir .. constraints reduced.sdc]
  read_sdc -mode shift [file join $flow_dir .. constraints shift.sdc]
}

# Open a saved stage in three modes at the slow and the fast corner
# Scan shift runs both roots on scan_clk, so chain links and crossings from the APB tree
# into the core tree have hold checks there that the flow constraints never make. The
# reduced mode runs the core root from the ck_slow arm, whose latency differs from the
# ck_fast arm's that the flow constraints time. Repairs see all six scenes at once. The
# macro has only its one view, read into both corners; the constraints derate it.
proc read_stage_modes {name} {
  global pnr_dir platform_dir
  set_thread_count $::env(THREADS)
  set slow [kit_liberty_files SS]
  set fast [lrange [kit_liberty_files FF] 0 end-1]
  foreach file [concat $slow $fast] {
    read_liberty $file
  }
  read_db $pnr_dir/$name.odb
  read_mode_sdc
  foreach mode {flow reduced shift} {
    define_scene ${mode}_slow -mode $mode -liberty $slow
    define_scene ${mode}_fast -mode $mode -liberty [concat $fast [lindex $slow end]]
  }
  source $platform_dir/setRC.tcl
}

# Print the worst setup and hold slack of each scene
proc report_scene_slacks {label} {
  foreach scene {flow_slow flow_fast reduced_slow reduced_fast shift_slow shift_fast} {
    foreach {kind delay} {setup max hold min} {
      with_output_to_variable text {report_checks -path_delay $delay -scenes $scene -format end -group_path_count 1}
      set values [lmap {match value} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] { set value }]
      dict set slacks $scene $kind [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : "none"}]
    }
  }
  dict for {scene values} $slacks {
    puts "flow: $label, $scene setup [dict get $values setup] ps, hold [dict get $values hold] ps"
  }
}

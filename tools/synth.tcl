# Synthesis of umeara_nx, or of the window-16 derivative umeara_nx_w16

lassign $argv out_dir window threads slvt top file_list
if {$out_dir eq "" || $window eq "" || $threads eq ""} {
    puts stderr "usage: gatesyn tools/synth.tcl OUT_DIR REPL_WINDOW THREADS \[SLVT \[TOP FILE_LIST\]\]"
    exit 2
}
if {$slvt eq ""} { set slvt 0 }
if {$top eq ""} { set top umeara_nx }
if {$file_list eq ""} { set file_list rtl/files.f }
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
puts "synth: $top with REPL_WINDOW=$window into $out_dir, $threads threads"

set_thread_count $threads

# Read the slow corner
# RVT comes first, so its units and its flops are taken; the macro's view is in
# ns and pF and must come last.
set flavours {RVT LVT}
if {$slvt} { lappend flavours SLVT }
set libs {}
foreach flavour $flavours {
    lappend libs \
        $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
}
lappend libs $lib_dir/fakeram7_256x256.lib
read_liberty $libs

# Bar cells the flow cannot use
# Flops must map to DFFHQN, which the layout swaps for SDFH scan flops, so the
# Q-output flop, the scan flops and the negative-edge flops are barred. The
# instantiated clock gates stay as written.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* SDF*_ASAP7* ICG*_ASAP7* DHL*_ASAP7* DLL*_ASAP7*}

# Read the RTL
set root [pwd]
set files {}
foreach line [split [read [open [file join $root $file_list]]] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend files $root/$line
}
# The derivative's top fixes its window, which must be the one asked for.
if {$top eq "umeara_nx"} {
    read_rtl -top $top -parameter REPL_WINDOW=$window $files
} else {
    if {$top ne "umeara_nx_w16" || $window != 16} {
        puts stderr "synth: top $top does not take REPL_WINDOW=$window"
        exit 2
    }
    read_rtl -top $top $files
}

# Keep every register of the RTL
# Registers that are constant or equal from reset on stay, so the layout's
# netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Time against the full-rate mode
read_sdc -read_dir /opt/signoff $root/constraints/full.sdc

synthesize -stages $out_dir/stages
puts "synth: writing $out_dir/$top.v"
write_netlist $out_dir/$top.v

# Write the reports
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt
puts "synth: worst setup slack [worst_slack -max] ps"

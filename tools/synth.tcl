# Synthesis

set top      $::env(SYNTH_TOP)
set files    $::env(SYNTH_FILES)
set sdc      $::env(SYNTH_SDC)
set netlist  $::env(SYNTH_NETLIST)
set platform $::env(FLOW_PLATFORM)

set_thread_count $::env(FLOW_THREADS)

# Read the slow corner of every threshold flavour, macros last
# The first library sets the units, so the standard cells (ps, fF) come first.
set libs {}
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libs $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$release.lib.gz
  }
  lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libs {*}$::env(SYNTH_MACRO_LIBS)

# Bar cells without a scan twin and the weak or odd sizes
# DFFHQx4 is the only flop with Q, and it has no scan twin. The scan flops and
# clock gates come in later by swap or by instance.
set dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
read_liberty -dont_use $dont_use {*}$libs

# Keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Leave hardened blocks as instances of their timing views
set options {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $module
}
read_rtl -top $top {*}$options {*}$files
read_sdc -read_dir /opt/signoff $sdc

synthesize
report_results
report_cell_usage > $::env(SYNTH_REPORT)
report_checks -path_count 5 >> $::env(SYNTH_REPORT)
write_netlist $netlist

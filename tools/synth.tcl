set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set kit $::env(KIT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# slow corner, RVT first so that its units count
set libs {}
foreach vt $::env(SYNTH_VT) {
  foreach {group release} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
    lappend libs $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$release
  }
}
read_liberty {*}$libs
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# flops only where the scan swap finds an SDFH twin
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG* DHL* DLL*
  DFFHQx4* DFFL* DFFASR*
}

set blackboxes {}
foreach module $::env(SYNTH_BLACKBOX) { lappend blackboxes -blackbox $module }
read_rtl -top $top {*}$blackboxes $::env(SYNTH_FILES)

# registers pair with the RTL by name and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# clock gates stay, even one that is always open
link_design
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }
# the constraints source the port budget helper of sign-off
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
report_results > $out/synth_results.rpt
report_cell_usage > $out/synth_cells.rpt
report_estimate > $out/synth_estimate.rpt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v

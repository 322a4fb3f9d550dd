set kit $::env(KIT)
set kit_site asap7sc7p5t
set kit_tap TAPCELL_ASAP7_75t_R
set kit_tap_distance 25

# each flavour has its own fillers, which carry its implant
proc kit_fillers {vts} {
  return [concat {*}[lmap vt $vts { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
}

# flops stay on the scan swap's masters and clock gates come only from the RTL
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* ICG* DHL* DLL*}

proc read_kit_lef {vts} {
  global kit
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
}

# with scenes, each corner's files go to the scene of its name
proc read_kit_liberty {corner vts {scenes 0}} {
  global kit
  set scene [expr {$scenes ? [list -corner $corner] : {}}]
  foreach vt $vts {
    foreach {group release} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
      read_liberty {*}$scene $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release
    }
  }
}

proc set_kit_rc {} {
  global kit
  source $kit/setRC.tcl
}

proc make_kit_tracks {} {
  global kit
  source $kit/openRoad/make_tracks.tcl
}

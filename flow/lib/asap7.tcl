# ASAP7 views as installed under FLOW_HOME

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform_dir/lib/NLDM

# Liberty of the standard cells for one corner (SS, TT or FF) and Vt flavours
# (L, R, SL); the sequential library of the first flavour comes first.
proc cell_libraries {corner flavours} {
  global library_dir
  set files {}
  foreach flavour $flavours {
    set vt ${flavour}VT
    lappend files $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    lappend files $library_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      lappend files $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
  }
  return $files
}

# the SRAM has a typical view only, used at every corner
proc sram_library {} {
  global library_dir
  return $library_dir/fakeram_256x64.lib
}

proc technology_lef {} {
  global platform_dir
  return $platform_dir/lef/asap7_tech_1x_201209.lef
}

proc cell_lefs {flavours} {
  global platform_dir
  set files {}
  foreach flavour $flavours {
    lappend files $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  return $files
}

proc sram_lef {} {
  global platform_dir
  return $platform_dir/lef/fakeram_256x64.lef
}

# Cells kept out of repair. The x1p and xp cells are the platform's own
# exclusions, and DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDFL* ICG* DFFL* DHL* DLL*}

# Synthesis also keeps scan flops out, so that plain flops map to DFFHQN and
# are swapped for SDFH after the floorplan.
set synth_dont_use_cells [concat $dont_use_cells SDFH*]

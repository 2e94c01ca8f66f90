# ASAP7 platform files, shared by the Yosys and OpenROAD scripts

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t

# The first threshold flavor gives the flops, the clock tree and the tie cells.
set vt_tags {L R SL}
set vt_names {L LVT R RVT SL SLVT}
set corner_names {ss SS tt TT ff FF}

proc cell_lef {vt} {
  return $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

proc liberty_files {corner {vts ""}} {
  if {$vts eq ""} {
    set vts $::vt_tags
  }
  set dir $::platform_dir/lib/NLDM
  set pvt [dict get $::corner_names $corner]
  set files {}
  foreach vt $vts {
    set name [dict get $::vt_names $vt]
    lappend files $dir/asap7sc7p5t_AO_${name}_${pvt}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_INVBUF_${name}_${pvt}_nldm_220122.lib.gz
    lappend files $dir/asap7sc7p5t_OA_${name}_${pvt}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_SIMPLE_${name}_${pvt}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_SEQ_${name}_${pvt}_nldm_220123.lib
  }
  return $files
}

# Cells kept out of mapping and repair. The fractional drives are the platform's choice for
# routability, and sequential cells other than the plain flops with a scan twin are barred.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFHQNx3* DFFASRHQN* DHL* DLL*
}

# flops that synthesis may use, each with an SDFH twin of the same drive
set flop_cells {DFFHQNx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L}
set clock_gate_cell ICGx1_ASAP7_75t_L
set tie_cells {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L}
set tap_cell TAPCELL_ASAP7_75t_L

# Fill needs each flavor's own cells, since a gap takes the implant of its neighbours.
set fill_cells {}
foreach vt $vt_tags {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# Flow settings

# platform
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set vt_tags {L R SL}

# Liberty of every standard-cell flavour at one corner (SS, TT or FF), then the macros
proc liberty_files {corner} {
  global lib_dir vt_tags
  set files {}
  foreach tag $vt_tags {
    set vt [dict get {L LVT R RVT SL SLVT} $tag]
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach group {AO OA SIMPLE} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  lappend cell_lefs $platform/lef/$macro.lef
}

# synthesis: LVT only, so that SLVT is spent by timing repair where it pays
set synth_period 1000
set synth_dont_use {*_75t_R *_75t_SL *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQNx2* DFFHQNx3* DFFHQx4* DFFL* DHL* DLL*}
set synth_tie_high {TIEHIx1_ASAP7_75t_L H}
set synth_tie_low {TIELOx1_ASAP7_75t_L L}
set synth_buffer {BUFx2_ASAP7_75t_L A Y}

# floorplan: the outline frozen with the RTL, from scripts/freeze_outline.tcl on the
# clock-tree database at 241 x 161 um (cells 11,440 um2 and macros 12,991 um2 at 53%
# of the core, 1.5:1). The core keeps a margin of one row or four sites from the die,
# so that no rail or strap reaches the die edge and becomes a pin, and stops 0.9 um
# short of the north edge, so that the straps end clear of the bus pins.
set die_area {0 0 263.412 176.67}
set core_area {0.216 0.27 263.196 175.77}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 1.0
set channel 12.0

# placement
set place_density 0.60
set place_padding 1
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set slvt_share_limit 0.32
set setup_margin 0
set repair_tns 100
set port_buffer BUFx2_ASAP7_75t_L
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# KIT FILES
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

# THRESHOLD FLAVOURS
# Synthesis maps to LVT, and repair may swap cells to SLVT or RVT.
set vt_flavours {L SL R}
set vt_names {L LVT SL SLVT R RVT}

# LIBERTY BY CORNER
# slow is SS, typical TT and fast FF, as the sign-off corners name them.
set corner_codes {slow SS typical TT fast FF}
set lib_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
set corner_libs {}
foreach {corner code} $corner_codes {
  set libs {}
  foreach vt $vt_flavours {
    set name [dict get $vt_names $vt]
    foreach group {AO INVBUF OA SIMPLE} {
      lappend libs $lib_dir/asap7sc7p5t_${group}_${name}_${code}_nldm_[dict get $lib_dates $group].lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${name}_${code}_nldm_220123.lib
  }
  dict set corner_libs $corner $libs
}
set slow_libs [dict get $corner_libs slow]
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# CELL VIEWS
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# MACROS
# The kit gives the memories a typical view only.
set macro_names {fakeram_256x128 fakeregfile_64x64}
set macro_lefs {}
set macro_libs {}
foreach macro $macro_names {
  lappend macro_lefs $platform_dir/lef/$macro.lef
  lappend macro_libs $lib_dir/$macro.lib
}

# CELL CHOICES
# DFFHQx4 is the only flop with Q and has no scan twin, so it stays out.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
set synth_dont_use [concat $dont_use {SDF* ICG*}]
set tie_low {TIELOx1_ASAP7_75t_L L}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tap_cell TAPCELL_ASAP7_75t_L
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Scan twin of each non-scan flop, in every flavour, with the same D, CLK and QN
set scan_twin_pattern {^DFF([HL])QN(x[0-9])_(ASAP7_75t_[A-Z]+)$}
set scan_twin_replace {SDF\1\2_\3}

# FILL
set fill_cells {}
foreach vt $vt_flavours {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

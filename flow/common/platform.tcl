# ASAP7 views for every level, read from the SLVT-free copy

set platform_dir [file normalize $::env(PLATFORM_DIR)]
if {![file exists $platform_dir/.complete]} {
    error "no platform copy at $platform_dir: run flow/setup_platform.sh"
}
set lib_dir $platform_dir/lib/NLDM

# RVT comes first, so flops, ties and clock buffers are RVT
set cell_vts {R L}

# Corners: SS is the sign-off slow corner, FF the fast one
set corner_names {ss ff}
set corner_tag(ss) SS
set corner_tag(ff) FF
set corner_tag(tt) TT

proc cell_liberty {corner {vts ""}} {
    global lib_dir cell_vts corner_tag
    if {$vts eq ""} {
        set vts $cell_vts
    }
    set tag $corner_tag($corner)
    set files {}
    foreach vt $vts {
        lappend files \
            $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib \
            $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib \
            $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
    return $files
}

proc flop_liberty {corner} {
    global lib_dir corner_tag
    return $lib_dir/asap7sc7p5t_SEQ_RVT_$corner_tag($corner)_nldm_220123.lib
}

# The memories have one typical view, read at every corner and derated in the SDC
set macro_masters {fakeram_256x64 fakeregfile_128x64}

proc macro_liberty {} {
    global lib_dir macro_masters
    set files {}
    foreach master $macro_masters {
        lappend files $lib_dir/$master.lib
    }
    return $files
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $cell_vts {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs {}
foreach master $macro_masters {
    lappend macro_lefs $platform_dir/lef/$master.lef
}

# Cells kept out of mapping and repair
# The kit's own list bars the fractional sizes (pin access), scan flops and clock
# gates. DFFHQx4 goes too, because it has no scan twin, and so does its
# falling-edge partner.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
}

# Scan twins: same drive, same QN output, plus SE and SI
set scan_twin_suffix {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}

set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set buffer_cell BUFx2_ASAP7_75t_R
set tap_distance 25

# Fill, widest first, in both Vts, since a gap next to an LVT cell needs
# LVT fill to keep the implant whole
set filler_cells {}
foreach vt $cell_vts {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${cell}_ASAP7_75t_$vt
    }
}

# Fill put in after routing has no decap cells
set route_filler_cells [lsearch -all -inline -not -glob $filler_cells DECAP*]

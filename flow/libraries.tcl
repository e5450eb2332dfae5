# ---------------------------------------------------------------------------
# libraries.tcl: kit views by corner and threshold flavour
# ---------------------------------------------------------------------------
# Sourced by the Yosys and OpenROAD scripts. The flow's own copies of the
# kit's compressed Liberty files sit under build/flow/lib, because ABC reads
# plain text only.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir  build/flow/lib

# Threshold flavours, first one for flops and clock buffers
set flavours {L R SL}

# ---------------------------------------------------------------------------
# Standard cells
# ---------------------------------------------------------------------------
foreach corner {SS TT FF} {
    set cell_libs($corner) {}
    foreach flavour $flavours {
        set tag ${flavour}VT
        lappend cell_libs($corner) \
            $library_dir/asap7sc7p5t_AO_${tag}_${corner}_nldm_211120.lib \
            $library_dir/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib \
            $library_dir/asap7sc7p5t_OA_${tag}_${corner}_nldm_211120.lib \
            $library_dir/asap7sc7p5t_SIMPLE_${tag}_${corner}_nldm_211120.lib \
            $library_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
    }
}

set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour $flavours {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# ---------------------------------------------------------------------------
# Memories (typical view only)
# ---------------------------------------------------------------------------
set partition_macros {fakeram_32x46 fakeregfile_128x64 fakeregfile_64x64}
set top_macros       {fakeram7_256x32}

proc macro_views {names extension} {
    global platform_dir
    set files {}
    foreach name $names {
        if {$extension eq "lib"} {
            lappend files $platform_dir/lib/NLDM/$name.lib
        } else {
            lappend files $platform_dir/lef/$name.lef
        }
    }
    return $files
}

# ---------------------------------------------------------------------------
# Cells kept out of mapping and repair
# ---------------------------------------------------------------------------
# DFFHQx4 has no scan twin, and the *x1p* and *xp* cells are too weak to
# route. Scan flops, clock gates and latches come only from the RTL and the
# scan step, never from mapping or repair.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* SDF* ICG* DHL* DLL* DFFASRHQN*}

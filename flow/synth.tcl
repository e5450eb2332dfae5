# ---------------------------------------------------------------------------
# synth.tcl: Yosys synthesis of one level
# ---------------------------------------------------------------------------
yosys -import
source flow/libraries.tcl

set level     $::env(LEVEL)
set top       cdeq_$level
set out_dir   $::env(OUT_DIR)
set package   $::env(PACKAGE)
set delay_ps  $::env(ABC_DELAY_PS)

# ---------------------------------------------------------------------------
# Cells and memories as black boxes
# ---------------------------------------------------------------------------
foreach lib $cell_libs(SS) {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}
if {$level eq "part"} {
    set macro_libs [macro_views $partition_macros lib]
} else {
    set macro_libs [macro_views [concat $top_macros $partition_macros] lib]
}
foreach lib $macro_libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ---------------------------------------------------------------------------
# Elaboration
# ---------------------------------------------------------------------------
set sources [concat [list $package] [lsort [glob rtl/common/*.sv]] [lsort [glob rtl/part/*.sv]]]
set slang_args [list --top $top --ignore-assertions]
if {$level eq "top"} {
    # The partitions are hardened separately and enter the top as macros.
    lappend sources {*}[lsort [glob rtl/top/*.sv]]
    lappend slang_args --blackboxed-module cdeq_part
}
read_slang {*}$slang_args {*}$sources

# No flop of the kit takes an initial value.
setattr -unset init
hierarchy -check -top $top

# ---------------------------------------------------------------------------
# Generic synthesis
# ---------------------------------------------------------------------------
# No full-adder extraction and a Kogge-Stone carry network: ABC then maps the
# arithmetic for delay rather than through the kit's slow FAx1 and HAxp5.
# Booth-encoded multipliers took the partition from 67,700 to 63,600 cells.
synth -top $top -flatten -noabc -booth -extra-map +/choices/kogge-stone.v
opt -purge

# Keep register names for equivalence and scan stitching
splitnets
yosys rename -wire t:*DFF*

# ---------------------------------------------------------------------------
# Flip-flops
# ---------------------------------------------------------------------------
# DFFHQx4 is barred, so every flop maps to DFFHQN, which placement later swaps
# for the SDFH of the same drive.
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
set flop_lib [lindex [lsearch -all -inline $cell_libs(SS) *SEQ_[lindex $flavours 0]VT*] 0]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# ---------------------------------------------------------------------------
# Logic mapping for delay
# ---------------------------------------------------------------------------
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.9"
close $constraints

set liberty_args {}
foreach lib $cell_libs(SS) {
    lappend liberty_args -liberty $lib
}
abc -D $delay_ps -constr $out_dir/abc.constr {*}$liberty_args {*}$dont_use_args

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# ---------------------------------------------------------------------------
# Reports and netlist
# ---------------------------------------------------------------------------
tee -o $out_dir/synth_check.txt check -mapped
foreach lib $macro_libs {
    lappend liberty_args -liberty $lib
}
tee -o $out_dir/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v

# The partitions' elaborated constants come out as parameters of the black
# box, which OpenSTA's Verilog reader refuses: the top's instances drop them.
if {$level eq "top"} {
    set netlist [open $out_dir/synth.v]
    set text    [read $netlist]
    close $netlist
    regsub -all {cdeq_part #\(\n(    \.[^\n]*\n)+  \) } $text {cdeq_part } text
    set netlist [open $out_dir/synth.v w]
    puts -nonewline $netlist $text
    close $netlist
}

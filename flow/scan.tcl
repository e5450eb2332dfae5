# ---------------------------------------------------------------------------
# scan.tcl: scan flop swap and chain stitching by location
# ---------------------------------------------------------------------------

# Every DFFHQN becomes the SDFH of the same drive and flavour under the same
# name, on the same D, CLK and QN nets. odb refuses a master swap between the
# two (their pin counts differ), so each flop is rebuilt. SE joins the scan_en
# port and SI waits for the stitch.
proc scan_swap {} {
    set db         [ord::get_db]
    set block      [ord::get_db_block]
    set enable_net [[$block findBTerm scan_en] getNet]
    set swapped    0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$flavour] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $enable_net
        incr swapped
    }
    global_connect
    foreach inst [$block getInsts] {
        if {[string match DFF* [[$inst getMaster] getName]]} {
            error "scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
        }
    }
    puts "scan: $swapped flops swapped for scan flops"
}

# The flops of each clock, in serpentine order over bands of the layout.
proc scan_order {clock band_um} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set band  [expr {round($band_um * $dbu)}]
    set rows  {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend rows [list $row $key $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {lindex $entry 2}]
}

# Cuts the ordered flops into equal chains between scan_in[first + c] and
# scan_out[first + c]. Where a chain passes from one clock to the next, a
# lockup latch on the launching clock holds the bit for half a cycle.
proc scan_stitch {clocks chains first band_um} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set flops {}
    set clock_of [dict create]
    foreach clock $clocks {
        foreach inst [scan_order $clock $band_um] {
            lappend flops $inst
            dict set clock_of [$inst getName] $clock
        }
    }
    set total  [llength $flops]
    set buffer [$db findMaster BUFx2_ASAP7_75t_L]
    set latch  [$db findMaster DLLx1_ASAP7_75t_L]
    set lengths {}

    for {set c 0} {$c < $chains} {incr c} {
        set start [expr {($c * $total) / $chains}]
        set end   [expr {(($c + 1) * $total) / $chains}]
        set index [expr {$first + $c}]
        set previous_net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set previous_clock ""
        set previous_inst ""
        foreach inst [lrange $flops $start [expr {$end - 1}]] {
            set clock [dict get $clock_of [$inst getName]]
            if {$previous_clock ne "" && $clock ne $previous_clock} {
                set lockup [odb::dbInst_create $block $latch "scan_lockup_$index"]
                [$lockup findITerm D] connect $previous_net
                [$lockup findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
                set previous_net [odb::dbNet_create $block "scan_lockup_${index}_q"]
                [$lockup findITerm Q] connect $previous_net
                $lockup setLocation {*}[$inst getLocation]
                $lockup setPlacementStatus PLACED
            }
            [$inst findITerm SI] connect $previous_net
            set output [$inst findITerm QN]
            set previous_net [$output getNet]
            if {$previous_net eq "NULL"} {
                set previous_net [odb::dbNet_create $block "scan_chain_[$inst getName]"]
                $output connect $previous_net
            }
            set previous_clock $clock
            set previous_inst $inst
        }

        # The RTL ties scan_out low: its driver gives way to a buffer from the last flop.
        set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$index"]
        [$out_buffer findITerm A] connect $previous_net
        [$out_buffer findITerm Y] connect $port_net
        $out_buffer setLocation {*}[$previous_inst getLocation]
        $out_buffer setPlacementStatus PLACED
        lappend lengths [expr {$end - $start}]
    }
    puts "scan: $chains chains of [join $lengths {, }] flops"
}

# ---------------------------------------------------------------------------
# port_paths.tcl: output port paths of the top with margin for flat timing
# ---------------------------------------------------------------------------
# The output budgets count from the mean clock arrival over every register
# that a session sees. The top alone sees its own registers; flat timing
# sees the partitions' registers too, and with the partitions' clock pins on
# leaf buffers of their own (run top_route_07) their mean came 15.6 ps
# earlier than the top's. The same output paths then read 15.6 ps less slack
# flat than alone: out_i0[7] +7.7 ps alone and -7.9 ps flat at SS (run
# signoff_10). Each output port path with less than port_path_margin (twice
# that offset) of setup slack at SS alone has its cells swapped to the SLVT
# flavour of the same footprint, which needs no new routing. Output hold has
# no lower budget to break (minimum output delay 0).

set port_path_margin 31.2

proc slvt_master {master} {
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem flavour]} {
        return ""
    }
    set faster [[ord::get_db] findMaster ${stem}SL]
    return [expr {$faster eq "NULL" ? "" : $faster}]
}

proc speed_port_paths {ports margin passes} {
    set swapped 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set changed 0
        foreach port [get_ports $ports] {
            set path [find_timing_paths -to $port -path_delay max]
            if {$path eq "" || [get_property $path slack] >= $margin} {
                continue
            }
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[catch {sta::sta_to_db_pin $pin} db_pin] || $db_pin eq "NULL" || $db_pin eq ""} {
                    continue
                }
                set inst   [$db_pin getInst]
                set faster [slvt_master [$inst getMaster]]
                if {$faster ne ""} {
                    $inst swapMaster $faster
                    incr changed
                }
            }
        }
        incr swapped $changed
        if {$changed == 0} {
            break
        }
    }
    set worst 1e9
    set worst_port ""
    foreach port [get_ports $ports] {
        set path [find_timing_paths -to $port -path_delay max]
        if {$path ne "" && [get_property $path slack] < $worst} {
            set worst [get_property $path slack]
            set worst_port [get_full_name $port]
        }
    }
    puts [format "port_paths: %d cells swapped to SLVT; worst output port %s at %.1f ps alone at SS" \
        $swapped $worst_port $worst]
    return $swapped
}

# A driver that still breaks its slew limit on the routed database gets the
# SLVT flavour of its footprint, which needs no new routing. In run clean_03
# the top's ECO left input117 (BUFx2, LVT), the buffer of scan_in[10], at
# 333.6 ps against the 320 ps limit at SS on its wire to a partition's scan
# input: the ECO's slew repair reads the extraction, which repair_design
# does not use (EST-0027), so it changed nothing there.
proc slew_violator_pins {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)\s*$} $line -> pin]} {
            lappend pins $pin
        } elseif {[string match {*VIOLATED*} $line]} {
            error "port_paths: unparsed slew line: $line"
        }
    }
    set count [sta::max_slew_violation_count]
    if {[llength $pins] != $count} {
        error "port_paths: [llength $pins] slew violators read, the timer counts $count"
    }
    return $pins
}

proc speed_slew_drivers {} {
    set swapped 0
    foreach name [slew_violator_pins] {
        set pin [get_pins $name]
        set net [get_nets -of_objects $pin]
        foreach driver [get_pins -of_objects $net -filter "direction==output"] {
            set db_pin [sta::sta_to_db_pin $driver]
            if {$db_pin eq "NULL" || $db_pin eq ""} {
                continue
            }
            set inst   [$db_pin getInst]
            set faster [slvt_master [$inst getMaster]]
            if {$faster ne ""} {
                puts "port_paths: slew at $name: [$inst getName] [[$inst getMaster] getName] to [$faster getName]"
                $inst swapMaster $faster
                incr swapped
            }
        }
    }
    puts "port_paths: $swapped slew drivers swapped to SLVT; [sta::max_slew_violation_count] slew violations left"
    return $swapped
}

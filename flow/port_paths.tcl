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

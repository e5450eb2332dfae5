# ---------------------------------------------------------------------------
# stale_nets.tcl: parasitics of the nets that an earlier repair changed
# ---------------------------------------------------------------------------
# Within an ECO round each corner repairs in a session of its own, on the
# database that the session before it wrote, while the extraction is the
# round's, made before any repair. A net that an earlier session split or
# reconnected has lost its wires, and the extraction still gives it the old
# wire to pins it no longer drives. Run top_eco_07 and clean_01: the slew
# repair at SS split net _01788_, which drives the scan input of
# ix_in_re[9] and a data cell; the FF session read the old long wire
# (STA-1651), saw the scan hop slow enough, and the hop missed hold by
# -22.7 ps once routed, so the stage needed a second round.
#
# stale_net_names returns the normalized names of the signal nets with two
# or more pins and no wires: on a routed database, those an earlier session
# changed. read_parasitics_fresh gives such nets the placement estimate and
# every other net the extraction: it estimates first and then reads a copy
# of the extraction without the stale nets, since a net that the extraction
# annotates takes the extraction's parasitics over the estimate.

# SPEF escapes the characters of hierarchical names with a backslash; the
# database keeps them bare.
proc spef_plain_name {name} {
    return [string map {\\ ""} $name]
}

proc stale_net_names {block} {
    set names [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            dict set names [spef_plain_name [$net getName]] 1
        }
    }
    return $names
}

# Copies the SPEF file in to out without the D_NET sections of the nets in
# drop (a dict of plain names); returns how many sections it dropped. A file
# without a D_NET section, or a D_NET line that can't be read, stops it.
proc filter_spef {in out drop} {
    set fin [open $in r]
    set fout [open $out w]
    set names [dict create]
    set in_map 0
    set skipping 0
    set sections 0
    set dropped 0
    while {[gets $fin line] >= 0} {
        if {$skipping} {
            if {[string match {\*END*} $line]} {
                set skipping 0
            }
            continue
        }
        if {[string match {\*NAME_MAP*} $line]} {
            set in_map 1
        } elseif {$in_map && [regexp {^(\*\d+)\s+(\S+)\s*$} $line -> index name]} {
            dict set names $index [spef_plain_name $name]
        } elseif {[string match {\*D_NET*} $line]} {
            set in_map 0
            if {![regexp {^\*D_NET\s+(\S+)\s} $line -> ref]} {
                close $fin
                close $fout
                error "filter_spef: unreadable line in $in: $line"
            }
            incr sections
            set name [expr {[dict exists $names $ref] ? [dict get $names $ref] : [spef_plain_name $ref]}]
            if {[dict exists $drop $name]} {
                set skipping 1
                incr dropped
                continue
            }
        } elseif {$in_map && [regexp {^\*[^0-9]} $line]} {
            set in_map 0
        }
        puts $fout $line
    }
    close $fin
    close $fout
    if {$sections == 0} {
        error "filter_spef: no D_NET section in $in"
    }
    return $dropped
}

# Reads spef for block: unchanged where no net is stale, otherwise the
# placement estimate for the stale nets and the extraction for the others,
# through the copy in work_spef. The wire parasitics' layers must be set.
proc read_parasitics_fresh {block spef work_spef} {
    set stale [stale_net_names $block]
    if {[dict size $stale] == 0} {
        read_parasitics $spef
        return
    }
    estimate_parasitics -placement
    set dropped [filter_spef $spef $work_spef $stale]
    puts "eco: [dict size $stale] nets changed earlier in the round take the placement estimate ($dropped of them dropped from the extraction)"
    read_parasitics $work_spef
}

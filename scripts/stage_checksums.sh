#!/bin/sh
# ---------------------------------------------------------------------------
# stage_checksums.sh: MD5 of every stage's output at both levels
# ---------------------------------------------------------------------------
# Usage: scripts/stage_checksums.sh [BUILD] > FILE
# One line a file, in stage order: synthesis netlist, the databases of each
# stage, the timing views, extraction, netlist and GDS. Two runs with equal
# inputs that repeat give equal lines. The writers stamp each GDS file and
# extraction with the time they ran, so a GDS is summed without its time
# stamps (scripts/gds_digest.py) and an extraction without its *DATE line. A missing file stops the script
# (exit 1), since a list with a gap would compare as a shorter match.
build=${1:-build}
status=0
for level in part top; do
    files="synth.v floorplan.odb pdn.odb place.odb cts.odb route.odb"
    if [ $level = part ]; then
        for corner in SS TT FF; do
            for kind in early late; do
                files="$files route_views/cdeq_part_${corner}_$kind.lib"
            done
        done
    fi
    files="$files route.spef eco.odb final.odb final.spef final.v final.def final.gds"
    if [ $level = part ]; then
        files="$files cdeq_part.lef"
        for corner in SS TT FF; do
            for kind in early late; do
                files="$files cdeq_part_${corner}_$kind.lib"
            done
        done
    fi
    for file in $files; do
        path=$build/$level/$file
        if [ ! -f "$path" ]; then
            echo "stage_checksums: no $path" >&2
            status=1
            continue
        fi
        case $file in
            *.gds)  sum=$(python3 scripts/gds_digest.py "$path") || { status=1; continue; } ;;
            *.spef) sum=$(grep -v '^\*DATE ' "$path" | md5sum | cut -d' ' -f1) ;;
            *)      sum=$(md5sum "$path" | cut -d' ' -f1) ;;
        esac
        echo "$sum  $level/$file"
    done
done
exit $status

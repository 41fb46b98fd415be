#!/bin/bash
# Usage: compare_runs.sh FLOW_DIR_A FLOW_DIR_B [OUT_DIR]
# Compares the stage results of two flow folders in stage order. A stage whose database differs in bytes is written
# out as DEF from both folders and the two are compared by section.
set -uo pipefail
first=$1
second=$2
out=${3:-$(mktemp -d)}
mkdir -p "$out"

stages="1_synth/synth.v 2_1_floorplan.odb 2_2_pdn.odb 2_3_scan.odb 3_1_global.odb 3_2_stitched.odb 3_3_repaired.odb
    3_4_placed.odb 4_1_tree.odb 4_cts.odb 5_1_grt.odb 5_2_trunks.odb 5_route.odb 5_eco.odb 5_eco_2.odb 6_final.odb"

# DEF OF A DATABASE
write_def() {
    local odb=$1 def=$2
    echo "read_db $odb; write_def $def" > "$def.tcl"
    openroad -no_init -no_splash -threads 1 -exit "$def.tcl" > "$def.log" 2>&1 || { tail -5 "$def.log"; return 1; }
}

# DEF SECTIONS COMPARED
compare_def() {
    local name=$1 def_a=$2 def_b=$3
    for section in COMPONENTS PINS SPECIALNETS NETS; do
        sed -n "/^$section /,/^END $section/p" "$def_a" > "$out/$name.a.$section"
        sed -n "/^$section /,/^END $section/p" "$def_b" > "$out/$name.b.$section"
        test -s "$out/$name.a.$section" || { echo "FAIL compare_runs: $name has no $section section"; exit 1; }
        if cmp -s "$out/$name.a.$section" "$out/$name.b.$section"; then
            echo "  $section same"
        else
            lines=$(diff "$out/$name.a.$section" "$out/$name.b.$section" | grep -c '^[<>]')
            echo "  $section differs in $lines lines, first:"
            diff "$out/$name.a.$section" "$out/$name.b.$section" | grep '^[<>]' | head -6 | cut -c1-160 | sed 's/^/    /'
        fi
    done
}

parted=""
for stage in $stages; do
    a=$first/$stage
    b=$second/$stage
    if [ ! -f "$a" ] || [ ! -f "$b" ]; then
        echo "$stage: missing in $( [ -f "$a" ] && echo "$second" || echo "$first")"
        continue
    fi
    if cmp -s "$a" "$b"; then
        echo "$stage: identical"
        continue
    fi
    echo "$stage: differs"
    case $stage in
        *.odb)
            name=$(basename "$stage" .odb)
            write_def "$a" "$out/$name.a.def" && write_def "$b" "$out/$name.b.def" || { echo "FAIL compare_runs: DEF of $stage"; exit 1; }
            compare_def "$name" "$out/$name.a.def" "$out/$name.b.def"
            ;;
        *)
            diff "$a" "$b" | head -6 | sed 's/^/    /'
            ;;
    esac
    [ -n "$parted" ] || parted=$stage
done
echo "first stage that differs: ${parted:-none}"

#!/bin/bash
# Clears a flow's results whose inputs changed in content, since ORFS itself
# only compares file dates and a fresh checkout makes every date new.
# usage: stage_stamp.sh WORK_DIR VARIANT_PATH --synth FILE... --rest FILE...
set -euo pipefail

work=$1
variant=$2
shift 2

synth_files=()
rest_files=()
group=""
for argument in "$@"; do
    case "$argument" in
        --synth) group=synth ;;
        --rest) group=rest ;;
        *) if [ "$group" = synth ]; then synth_files+=("$argument"); else rest_files+=("$argument"); fi ;;
    esac
done

# FILE:MARKER stands for the lines of FILE above the line MARKER, so that a
# configuration's later stages do not count as synthesis inputs.
digest() {
    for entry in "$@"; do
        file=${entry%%:*}
        [ -f "$file" ] || { echo "stage_stamp: missing input $file" >&2; exit 1; }
        printf '%s\n' "$entry"
        if [ "$file" = "$entry" ]; then
            cat "$file"
        else
            sed "/^${entry#*:}\$/,\$d" "$file"
        fi
    done | sha256sum | cut -d' ' -f1
}

synth_digest=$(digest "${synth_files[@]}")
rest_digest=$(digest "${rest_files[@]}")
results=$work/results/$variant
stamps=$work/stamps/$variant
mkdir -p "$stamps"

old_synth=$(cat "$stamps/synth" 2>/dev/null || true)
old_rest=$(cat "$stamps/rest" 2>/dev/null || true)

# STAGE_STAMP_ACCEPT=1 records the present inputs for results built by hand.
if [ "${STAGE_STAMP_ACCEPT:-0}" = 1 ]; then
    echo "stage_stamp: results accepted for the present inputs"
elif [ "$synth_digest" != "$old_synth" ]; then
    echo "stage_stamp: synthesis inputs changed, clearing $results"
    rm -rf "$results" "$work/logs/$variant" "$work/reports/$variant" "$work/objects/$variant"
elif [ "$rest_digest" != "$old_rest" ]; then
    echo "stage_stamp: floorplan and later inputs changed, clearing their results"
    rm -f "$results"/[2-6]_* "$results"/*.lef "$results"/*.lib
fi

# Results that stand are dated after every input, in stage order, so that
# ORFS keeps them in a checkout whose files are all newer.
if [ -d "$results" ]; then
    now=$(date +%s)
    index=0
    # clock_period.txt is a synthesis input that ORFS writes into results.
    for file in $(ls "$results" | sort | sed '/^clock_period.txt$/d;1i clock_period.txt'); do
        [ -e "$results/$file" ] || continue
        index=$((index + 1))
        touch -d "@$((now + index))" "$results/$file"
    done
fi

echo "$synth_digest" > "$stamps/synth"
echo "$rest_digest" > "$stamps/rest"

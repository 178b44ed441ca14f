#!/usr/bin/env bash
# Input record of one stage output, for the %.inputs rule of the Makefile.
# usage: scripts/input_hash.sh [--dry-run | --adopt] OUTPUT.inputs COMMAND INPUT...
set -euo pipefail

mode=build
case $1 in
    --dry-run | --adopt)
        mode=${1#--}
        shift
        ;;
esac
record=$1
command=$2
shift 2
output=${record%.inputs}

# Messages go to stderr, since make runs this from $(shell) and then runs
# whatever it printed.
fail() {
    echo "input_hash: $*" >&2
    exit 1
}

# Command and inputs by content
text="command $command"
for input in "$@"; do
    if [[ -f $input ]]; then
        hash=$(sha256sum < "$input")
        text+=$'\n'"${hash%% *}  $input"
    else
        text+=$'\n'"missing  $input"
    fi
done
if [[ $mode == build ]] && grep -q '^missing ' <<< "$text"; then
    fail "$(grep -m1 '^missing ' <<< "$text" | cut -c10-) is missing, needed by $output"
fi
hash=$(sha256sum <<< "$text")
text_hash=${hash%% *}

# An input whose own record is newer than it will be rebuilt, so under make -n
# we take its content as changed.
pending=false
if [[ $mode == dry-run ]]; then
    for input in "$@"; do
        if [[ ! -e $input || ( -e $input.inputs && $input.inputs -nt $input ) ]]; then
            pending=true
        fi
    done
fi

# Text the output was built from. The record ends in "built HASH", which
# names that text, and make only reads the record's date.
recorded=
built=none
if [[ -f $record ]]; then
    recorded=$(grep -v '^built ' "$record" || true)
    built=$(sed -n 's/^built //p' "$record")
fi

# An output no older than its record was built from the recorded text. The
# record's own last line covers an output that a failed or dry run left behind.
if [[ -e $output && -f $record && ! $output -ot $record ]]; then
    hash=$(sha256sum <<< "$recorded")
    built=${hash%% *}
fi

# An output without a record is taken as built from its inputs when none of
# them is newer, which was the verdict of date-based make, so a build folder
# in place reruns only what make would have rerun anyway.
if [[ ! -f $record && -e $output && $pending == false ]]; then
    newer=false
    for input in "$@"; do
        if [[ $input -nt $output ]]; then
            newer=true
        fi
    done
    if [[ $newer == false ]]; then
        built=$text_hash
    fi
fi

# Taking an existing output as built from the present inputs
if [[ $mode == adopt ]]; then
    if [[ ! -e $output ]] || grep -q '^missing ' <<< "$text"; then
        exit 0
    fi
    built=$text_hash
    echo "adopted $output" >&2
fi

if [[ ! -f $record || "$(< "$record")" != "$text"$'\n'"built $built" ]]; then
    # Two sub-makes of one outline can reach the same record at once, so each
    # writes a file of its own and renames it.
    mkdir -p "$(dirname "$record")"
    scratch=$(mktemp "$record.XXXXXX")
    printf '%s\nbuilt %s\n' "$text" "$built" > "$scratch"
    mv -f "$scratch" "$record"
fi

# Record dated with the output when current, later than it otherwise
if [[ -e $output && $pending == false && $text_hash == "$built" ]]; then
    touch -r "$output" "$record"
elif [[ -e $output && ! $record -nt $output ]]; then
    touch "$record"
    [[ $record -nt $output ]] || fail "$output is dated in the future"
fi

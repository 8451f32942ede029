#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# base_compare.sh  Rebuilt release database against its release record
# ---------------------------------------------------------------------------
# Usage: scripts/base_compare.sh FOLDER REFERENCE [RELEASE]
# REFERENCE names files relative to FOLDER. RELEASE labels the output.
# Prints same or differs for each digest of REFERENCE. A missing file or
# section fails; a difference is reported and left to the run record. The
# section *DATE stands for the whole file less its *DATE line, which the
# SPEF writer stamps with the time of writing.
set -euo pipefail

results=${1:?results folder}
reference=${2:?reference digests}
release=${3:-release 1.0}
differ=0

while read -r digest file section; do
    [[ -z $digest || $digest == \#* ]] && continue
    path=$results/$file
    [[ -s $path ]] || { echo "base compare: $path is missing"; exit 1; }
    if [[ $section == "*DATE" ]]; then
        actual=$(grep -v '^\*DATE' "$path" | sha256sum | cut -d' ' -f1)
        section="without *DATE"
    elif [[ -n $section ]]; then
        text=$(awk -v s="$section" '$1 == s {on = 1} on {print} $1 == "END" && $2 == s {exit}' "$path")
        [[ -n $text ]] || { echo "base compare: $file has no $section section"; exit 1; }
        actual=$(printf '%s\n' "$text" | sha256sum | cut -d' ' -f1)
    else
        actual=$(sha256sum "$path" | cut -d' ' -f1)
    fi
    if [[ $actual == "$digest" ]]; then
        printf '%-28s same     %s\n' "$file ${section}" "$actual"
    else
        printf '%-28s differs  %s (%s: %s)\n' "$file ${section}" "$actual" "$release" "$digest"
        differ=1
    fi
done < "$reference"

if ((differ)); then
    echo "BASE COMPARE: the rebuilt database differs from $release"
else
    echo "BASE COMPARE: the rebuilt database equals $release"
fi

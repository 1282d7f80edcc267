#!/usr/bin/env bash
# Fingerprint comparison
#
# usage: fingerprint_compare.sh COMMITTED_DIR BUILT_DIR STAGE...
# Compares the stages in flow order and stops at the first one whose built fingerprint differs
# from the committed one, since every later stage starts from it.
set -uo pipefail
committed=$1
built=$2
shift 2
equal=0
checked=""
for stage in "$@"; do
    if [ ! -f "$committed/$stage.txt" ]; then
        echo "fingerprint: ERROR no committed fingerprint $committed/$stage.txt"
        exit 1
    fi
    if [ ! -f "$built/$stage.txt" ]; then
        echo "fingerprint: ERROR no built fingerprint $built/$stage.txt"
        exit 1
    fi
    if ! cmp -s "$committed/$stage.txt" "$built/$stage.txt"; then
        echo "fingerprint: first stage that differs: $stage (equal before it:${checked:- none})"
        diff "$committed/$stage.txt" "$built/$stage.txt" | sed -n 's/^< /fingerprint:   committed /p; s/^> /fingerprint:   built     /p'
        exit 1
    fi
    equal=$((equal + 1))
    checked="$checked $stage"
    echo "fingerprint: $stage equal"
done
echo "fingerprint: all $equal stages equal the committed fingerprints in $committed"

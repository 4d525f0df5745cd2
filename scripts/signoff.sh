#!/usr/bin/env bash
# Sign-off of the built layout: the signoff command, then the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=build/checks
mkdir -p "$OUT"
results=()
failed=0

run() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@" > "$OUT/$name.log" 2>&1; then
        results+=("$name passed")
    else
        results+=("$name FAILED (see $OUT/$name.log)")
        failed=1
    fi
    tail -n 5 "$OUT/$name.log"
}

# The command prints its verdict last; only SIGNOFF PASS is signed off. This run
# renews the record of figures (runs/signoff.csv) unless NLC_SIGNOFF_RECORD=0.
record=()
if [ "${NLC_SIGNOFF_RECORD:-1}" = 1 ]; then
    record=(--record)
fi
run signoff signoff run signoff/diaspore_nlc.toml "${record[@]}"
verdict=$(grep -E '^SIGNOFF ' "$OUT/signoff.log" | tail -n 1)
if [ "$verdict" != "SIGNOFF PASS" ]; then
    failed=1
fi

run scan-shift make scan-shift
run reset-x make reset-x
run clock-targets make clock-targets

echo "verdict: ${verdict:-none}"
printf '%s\n' "${results[@]}"
exit "$failed"

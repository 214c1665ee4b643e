#!/usr/bin/env bash
# ============================================================================
# run.sh : pin plan and pin check regression
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

fail() {
    echo "pins: FAIL: $*" >&2
    failures=$((failures + 1))
}

# ----------------------------------------------------------------------------
# Generated files up to date
# ----------------------------------------------------------------------------
python3 "$root/scripts/pinplan.py" --lpf "$work/khardung.lpf" --rst "$work/pinout.rst"
cmp -s "$work/khardung.lpf" "$root/constraints/khardung.lpf" \
    || fail "constraints/khardung.lpf differs from scripts/pinplan.py output"
cmp -s "$work/pinout.rst" "$root/doc/pinout.rst" \
    || fail "doc/pinout.rst differs from scripts/pinplan.py output"

# ----------------------------------------------------------------------------
# Committed LPF passes
# ----------------------------------------------------------------------------
python3 "$root/scripts/check_pins.py" "$root/constraints/khardung.lpf" \
    || fail "constraints/khardung.lpf rejected"

# ----------------------------------------------------------------------------
# Every bad LPF fails for its own reason
# ----------------------------------------------------------------------------
shopt -s nullglob
cases=("$root"/tests/cases/pins_bad_*.lpf)
[ "${#cases[@]}" -ge 2 ] || fail "fewer than two bad LPFs in tests/cases"

for lpf in "${cases[@]}"; do
    name=$(basename "$lpf")
    expect=$(sed -n 's/^# expect: //p' "$lpf")
    if [ -z "$expect" ]; then
        fail "$name has no '# expect:' line"
        continue
    fi
    if python3 "$root/scripts/check_pins.py" "$lpf" > "$work/out" 2>&1; then
        fail "$name accepted"
    elif ! grep -qF -- "$expect" "$work/out"; then
        fail "$name rejected without '$expect':"
        cat "$work/out" >&2
    else
        echo "pins: $name rejected as expected"
    fi
done

# ----------------------------------------------------------------------------
# Missing database fails
# ----------------------------------------------------------------------------
if TRELLIS_DB="$work/none" python3 "$root/scripts/check_pins.py" "$root/constraints/khardung.lpf" > "$work/out" 2>&1; then
    fail "check passed without a database"
fi
if TRELLIS_DB="$work/none" python3 "$root/scripts/pinplan.py" --lpf "$work/x.lpf" --rst "$work/x.rst" > "$work/out" 2>&1; then
    fail "plan generated without a database"
fi

if [ "$failures" -ne 0 ]; then
    echo "pins: $failures failure(s)" >&2
    exit 1
fi
echo "pins: all checks pass (${#cases[@]} bad LPFs rejected)"

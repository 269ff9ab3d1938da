#!/usr/bin/env bash
# ==============================================================================
# run_fault.sh
# Builds one faulty RTL copy and runs its failing runs
# ==============================================================================

# Usage: run_fault.sh PATCH OUT DESIGN GOOD_BINARY
#   PATCH        tests/cases/faults/NAME.patch, header lines then the diff
#   OUT          folder of this fault, emptied first
#   DESIGN       design.json of the revision, beside the rtl/ that the diff
#                applies to
#   GOOD_BINARY  the revision's own bench, which must pass each run

set -euo pipefail

patch_file=$1
out=$2
design=$3
good=$4
source=$(dirname "$design")

name=$(basename "$patch_file" .patch)
verilator=${VERILATOR:-verilator}
threads=${TB_THREADS:-4}
hclk_ns=${TB_HCLK_NS:-2.5}

die() {
    echo "fault $name: $*" >&2
    exit 1
}

# ------------------------------------------------------------------------------
# Header
# ------------------------------------------------------------------------------

header=$(sed -n '1,/^diff /p' "$patch_file" | sed '$d')
expect=$(sed -n 's/^Expect: //p' <<< "$header")
mapfile -t runs < <(sed -n 's/^Run: //p' <<< "$header")

[ -n "$expect" ] || die "no Expect line"
[ ${#runs[@]} -gt 0 ] || die "no Run line"
[ -d "$source/rtl" ] || die "no RTL in $source"
[ -x "$good" ] || die "no bench binary $good"

# ------------------------------------------------------------------------------
# Faulty copy
# ------------------------------------------------------------------------------

rm -rf "$out"
mkdir -p "$out/src"
cp -r "$source/rtl" "$out/src/"
patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- --quiet \
      -d "$out/src" < "$patch_file" || die "the diff does not apply to $source/rtl"
if diff -rq "$source/rtl" "$out/src/rtl" > /dev/null; then
    die "the diff changes nothing"
fi
diff -ru "$source/rtl" "$out/src/rtl" > "$out/applied.diff" || true

# The bench and RTL lists of the revision, with the RTL taken from the copy
mapfile -t bench_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
mapfile -t rtl_names < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
[ ${#bench_files[@]} -gt 0 ] && [ ${#rtl_names[@]} -gt 0 ] || die "no file lists in $design"
rtl_files=()
for file in "${rtl_names[@]}"; do
    rtl_files+=("$out/src/rtl/$(basename "$file")")
done

# Compiled without optimization, which takes a fifth less CPU time; most
# faulty runs stop at their first failing check
"$verilator" --binary --timing -j "$threads" -Wno-fatal --top-module vse_tile_tb \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Mdir "$out/obj" "$source"/tb/models/*.sv "${bench_files[@]}" "${rtl_files[@]}" > "$out/build.log" 2>&1 \
    || { tail -n 20 "$out/build.log"; die "the faulty copy does not build"; }

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# Each run must pass on the revision's own bench and fail on the faulty copy,
# and the first failing line of the faulty run must be the expected check.
failures=0
index=0
for run in "${runs[@]}"; do
    index=$((index + 1))
    period=${run%% *}
    plusargs=${run#* }
    [ "$source" != "." ] && plusargs="$plusargs +cases=$source/tests/cases"
    arguments=($plusargs +hclk_period_ns=$hclk_ns +period_ns=$period)

    "$good" "${arguments[@]}" > "$out/good_$index.log" 2>&1 || true
    if [ "$(grep -v '^- ' "$out/good_$index.log" | tail -n 1)" != "BENCH PASS" ] \
       || grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$out/good_$index.log"; then
        echo "fault $name: run $index ($run) does not pass on the good RTL"
        failures=$((failures + 1))
        continue
    fi

    timeout 300 "$out/obj/Vvse_tile_tb" "${arguments[@]}" > "$out/bad_$index.log" 2>&1 || true
    first=$(grep -m 1 'ERROR: \|%Error\|Assertion failed\|BENCH FAIL' "$out/bad_$index.log" || true)
    last=$(grep -v '^- ' "$out/bad_$index.log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && [ -z "$first" ]; then
        echo "fault $name: run $index ($run) passes on the faulty copy"
        failures=$((failures + 1))
    elif [ -z "$first" ]; then
        echo "fault $name: run $index ($run) ends without a failing line: $last"
        failures=$((failures + 1))
    elif ! grep -Eq -- "$expect" <<< "$first"; then
        echo "fault $name: run $index ($run) fails first on another check: $first"
        failures=$((failures + 1))
    else
        printf '%-36s %-6s %s\n    %s\n' "$name" "$period" "$plusargs" "$first"
    fi
done | tee "$out/result.txt"

# The objects of the faulty copy are removed, its binary kept: 34 copies
# would otherwise hold about 6 GB of build files
find "$out/obj" -type f ! -name Vvse_tile_tb -delete

! grep -q "^fault $name: " "$out/result.txt"

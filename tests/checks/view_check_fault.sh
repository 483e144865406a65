#!/usr/bin/env bash
# The view check must fail on a tile view whose bc_valid setup arc is 25 ps longer
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${VIEWS_CHECK_TEST_WORK:-$root/build/checks/views/test}
tile=${VIEWS_CHECK_TILE:-$root/build/tile/results/asap7/tile/base}
tile_odb=${VIEWS_CHECK_TILE_ODB:-$tile/6_final.odb}
tile_spef=${VIEWS_CHECK_TILE_SPEF:-$tile/6_final.spef}
views=${VIEWS_CHECK_TILE_VIEW_DIR:-$root/build/views/ste_tile}
sdc_source=${VIEWS_CHECK_SDC_SOURCE:-view}
port=bc_valid
added=25
rm -rf "$work"
mkdir -p "$work/views"
cd "$root"

# faulty copy of the views
cp "$views"/ste_tile_*.lib "$work/views/" || exit 1
cp "$views"/ste_tile_*.sdc "$work/views/" 2>/dev/null
python3 - "$work/views/ste_tile_slow.lib" "$port" "$added" <<'EOF' || exit 1
import re
import sys

path, port, added = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(path).read()
pin = text.index(f'pin("{port}")')
arc = text.index("timing_type : setup_rising;", pin)
if arc > text.index("\n    }\n", pin):
    sys.exit(f"{port} has no setup arc in {path}")
end = text.index("\n      }\n", arc)
pattern = re.compile(r'values\("(-?[\d.]+)"\)')
body, count = pattern.subn(lambda match: f'values("{float(match.group(1)) + added:.5f}")', text[arc:end])
if count != 2:
    sys.exit(f"expected a rise and a fall constraint on {port}, found {count}")
open(path, "w").write(text[:arc] + body + text[end:])
print(f"view check test: {port} setup constraints {added:+.0f} ps in {path}")
EOF

# the check on the copy and on the original, side by side
run_check() {
  make -s -f flow/checks/view_check.mk views-check-ste_tile-func-SS VIEWS_CHECK_LOG="$work/$1" \
    VIEWS_CHECK_TILE_VIEW_DIR="$2" VIEWS_CHECK_TILE_ODB="$tile_odb" VIEWS_CHECK_TILE_SPEF="$tile_spef" \
    VIEWS_CHECK_SDC_SOURCE="$sdc_source" >"$work/$1.out" 2>&1
  echo $? >"$work/$1.status"
}
run_check faulty "$work/views" &
run_check original "$views" &
wait

# the copy must fail on exactly the altered arc: same layout slack, view slack 25 ps lower
faulty_log=$work/faulty/ste_tile_func_SS.log
row() {
  awk -F'\t' -v port="$port" '$1 == port && $5 == "setup" { print $6, $7 }' "$work/$1/ste_tile/func_SS/compare.tsv" 2>/dev/null
}
read -r faulty_layout faulty_view <<<"$(row faulty)"
read -r original_layout original_view <<<"$(row original)"
if [ "$(cat "$work/faulty.status")" -eq 0 ]; then
  echo "FAIL view check test: the check passed on the faulty view (see $work/faulty.out)"
  exit 1
fi
if ! grep -q "^DIFF $port func SS setup" "$faulty_log"; then
  echo "FAIL view check test: no DIFF line for $port setup in $faulty_log"
  exit 1
fi
if [ -z "${original_view:-}" ] || [ -z "${faulty_view:-}" ]; then
  echo "FAIL view check test: no $port setup row from both runs (see $work/original.out, $work/faulty.out)"
  exit 1
fi
if ! awk -v a="$faulty_layout" -v b="$original_layout" -v f="$faulty_view" -v o="$original_view" -v d="$added" \
     'BEGIN { exit !(a == b && (o - f - d) < 0.05 && (o - f - d) > -0.05) }'; then
  echo "FAIL view check test: $port setup moved from $original_view to $faulty_view ps, not by $added ps"
  exit 1
fi
echo "PASS view check test: $(grep "^DIFF $port func SS setup" "$faulty_log")"
echo "PASS view check test: the view's $port setup slack fell from $original_view to $faulty_view ps"

#!/usr/bin/env bash
# Test of scripts/file_digest.py, the narrow revision's check that the port's
# views and GDS are base's: a GDS written again with new dates only must pass;
# a box moved by 1 nm, a cell renamed, a changed view, a cut GDS, a missing
# file and an unparsed digest line must each fail.
set -u
cd "$(dirname "$0")/../.."
dir=build/digest_test
rm -rf "$dir"
mkdir -p "$dir/cases" "$dir/work"
python3 tests/cases/gds_digest/cases.py "$dir/cases" || { echo "digest-test: cases not written"; exit 1; }
gds="$dir/work/port.gds"
lib="$dir/work/port_fast.lib"
list="$dir/work/port_files.digest"
fail=0
expect() {  # expect WANTED_STATUS TEXT
  python3 scripts/file_digest.py check "$list" > "$dir/work/last.log" 2>&1
  got=$?
  if [ "$got" = "$1" ]; then echo "ok: $2 (exit $got)"; else echo "MISS: $2 (exit $got, wanted $1)"; cat "$dir/work/last.log"; fail=1; fi
}
reset() { cp "$dir/cases/base.gds" "$gds"; printf 'library (fls_port_fast) { }\n' > "$lib"; }

reset
python3 scripts/file_digest.py write "$list" "$gds" "$lib" > /dev/null || { echo "digest-test: write failed"; exit 1; }
expect 0 "unchanged files"
cp "$dir/cases/redated.gds" "$gds";   expect 0 "GDS written again with new dates"
cp "$dir/cases/moved.gds" "$gds";     expect 1 "box moved by 1 nm"
cp "$dir/cases/renamed.gds" "$gds";   expect 1 "cell renamed"
reset; printf 'library (fls_port_fast) { x }\n' > "$lib"; expect 1 "view changed"
reset; cp "$dir/cases/truncated.gds" "$gds"; expect 2 "GDS cut short"
reset; rm "$gds"; expect 2 "GDS missing"
reset; cp "$list" "$list.good"; echo "garbled line" >> "$list"; expect 2 "unparsed digest line"
cp "$list.good" "$list"
# A copy of the folder checks the files beside its digest, not the originals
if grep -q "  /" "$list"; then echo "MISS: the digest names absolute paths"; fail=1; fi
rm -rf "$dir/copy"; cp -a "$dir/work" "$dir/copy"
printf 'library (fls_port_fast) { y }\n' > "$dir/copy/port_fast.lib"
python3 scripts/file_digest.py check "$dir/copy/port_files.digest" > "$dir/work/last.log" 2>&1
got=$?
if [ "$got" = 1 ]; then echo "ok: a changed view in a copied folder (exit 1)"; else echo "MISS: a changed view in a copied folder (exit $got, wanted 1)"; fail=1; fi
# sha256sum would call the redated GDS changed: the reason for this script
cp "$dir/cases/redated.gds" "$gds"
if cmp -s "$dir/cases/base.gds" "$gds"; then echo "MISS: the cases' dates do not differ"; fail=1; fi
[ "$fail" = 0 ] && echo "digest-test: PASS" || { echo "digest-test: FAIL"; exit 1; }

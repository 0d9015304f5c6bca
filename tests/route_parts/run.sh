#!/usr/bin/env bash
# Self-test of the route-parts stage's own decisions, on made-up files in
# DIR (no routing): which part goes on, when the parts are done, which
# stamps and pin lists are stale, and when a stopped part runs again.
#
# usage: tests/route_parts/run.sh DIR   (needs openroad, tclsh and PDK_ROOT)
set -u
flow="$(cd "$(dirname "$0")/../../flow" && pwd)"
dir="$1"
rm -rf "$dir"
failed=0
fail() { echo "route-parts-test: FAIL $*"; failed=1; }

threads=$(echo "source $flow/settings.tcl; puts \$drt_threads" | BUILD_DIR="$dir" tclsh)
first_end=$(echo "source $flow/settings.tcl; puts \$drt_first_part_end" | BUILD_DIR="$dir" tclsh)
part_rows=$(echo "source $flow/settings.tcl; puts \$drt_part_rows" | BUILD_DIR="$dir" tclsh)
[ -n "$threads" ] && [ -n "$first_end" ] && [ -n "$part_rows" ] || { echo "route-parts-test: FAIL cannot read the thread count and first part from settings.tcl"; exit 1; }
stamp=$'made-up inputs\n'
# A part's stamp: the stage's stamp file, an empty line, the part bounds
part0="${stamp}"$'\n'"parts {0 $first_end} threads $threads"

# Run route_parts.tcl on a fresh stage folder holding the given files
run_stage() {
    local case=$1
    mkdir -p "$dir/$case/route_parts"
    printf '%s' "$stamp" > "$dir/$case/route_parts/inputs.sha"
    BUILD_DIR="$dir/$case" openroad -no_init -no_splash -threads 1 -exit \
        -log "$dir/$case/openroad.log" "$flow/route_parts.tcl" > "$dir/$case/stage.log" 2>&1
    echo $? > "$dir/$case/status"
}
stage_dir() { echo "$dir/$1/route_parts"; }

# 1. A valid part 0 with no marker left: the parts are done
d=$(stage_dir done0); mkdir -p "$d"
printf '%s\nmarkers 0\n' "$part0" > "$d/part_0.sha"; : > "$d/part_0.odb"
run_stage done0
[ "$(cat $dir/done0/status)" = 0 ] || fail "case done0: status $(cat $dir/done0/status), not 0"
grep -qx "part 0 rows 0 $first_end markers 0" "$d/done" 2>/dev/null || fail "case done0: no done file naming part 0"

# 1b. A part after one with no marker is stale: done names the first, and
#     the later part is removed
d=$(stage_dir after0); mkdir -p "$d"
printf '%s\nmarkers 0\n' "$part0" > "$d/part_0.sha"; : > "$d/part_0.odb"
printf '%s\nparts {0 %s} {%s %s} threads %s\nmarkers 3\n' "$stamp" "$first_end" \
    $((first_end + 1)) $((first_end + part_rows)) "$threads" > "$d/part_1.sha"; : > "$d/part_1.odb"
run_stage after0
grep -qx "part 0 rows 0 $first_end markers 0" "$d/done" 2>/dev/null || fail "case after0: done does not name part 0"
[ ! -e "$d/part_1.odb" ] || fail "case after0: the part after the one with no marker was kept"

# 2. Part 0 routed at another thread count: it is stale and removed, and
#    the stage starts part 0 again (and stops here, with no global route)
d=$(stage_dir threads); mkdir -p "$d"
printf '%s\nparts {0 %s} threads 99\nmarkers 0\n' "$stamp" "$first_end" > "$d/part_0.sha"; : > "$d/part_0.odb"
run_stage threads
[ ! -e "$d/part_0.odb" ] || fail "case threads: part 0 of another thread count was kept"
[ ! -e "$d/done" ] || fail "case threads: done was written"
[ "$(cat $dir/threads/status)" != 0 ] || fail "case threads: status 0 without a global route to start from"

# 3. A part stamp without a marker count: the stage fails
d=$(stage_dir nocount); mkdir -p "$d"
printf '%s\n' "$part0" > "$d/part_0.sha"; : > "$d/part_0.odb"
run_stage nocount
[ "$(cat $dir/nocount/status)" = 1 ] || fail "case nocount: status $(cat $dir/nocount/status), not 1"
grep -q 'route-parts: FAIL .*part_0.sha has no marker count' "$dir/nocount/stage.log" || fail "case nocount: no FAIL line"

# 4. A pin list under another database's stamp: removed, and lists for
#    parts beyond the next are removed too
d=$(stage_dir stale); mkdir -p "$d"
printf '%s\nmarkers 5\n' "$part0" > "$d/part_0.sha"; : > "$d/part_0.odb"
printf 'another database\n--- pins\npin u_a/B\n' > "$d/reroute_1.txt"
printf '%s\nmarkers 5\n--- pins\npin u_a/B\n' "$part0" > "$d/reroute_2.txt"
run_stage stale
grep -q 'reroute_1.txt belongs to another database; removed' "$dir/stale/stage.log" || fail "case stale: no line on the stale list"
[ ! -e "$d/reroute_1.txt" ] || fail "case stale: the stale list was kept"
[ ! -e "$d/reroute_2.txt" ] || fail "case stale: the list of part 2 was kept"

# 5. The retry decision on made-up logs of a stopped part
d=$(stage_dir retry); mkdir -p "$d"
printf '%s\nmarkers 5\n' "$part0" > "$d/part_0.sha"
cat > "$d/part_session.log" <<'EOF'
route-parts: part 1, rows 7 to 9, started 2026-01-01 00:00:00 UTC
[ERROR DRT-1231] Pin u_x.q\[0\]_reg/RESET_B does not have access point
Error: route_parts.tcl, 122 DRT-1231
EOF
tclsh "$flow/route_parts_retry.tcl" "$d" > "$dir/retry1.out"; status=$?
[ $status = 0 ] || fail "case retry: first DRT-1231 gave status $status, not 0"
grep -qx 'pin u_x.q\\\[0\\\]_reg/RESET_B' "$d/reroute_1.txt" 2>/dev/null || fail "case retry: the pin is not listed for part 1"
tclsh "$flow/route_parts_retry.tcl" "$d" > "$dir/retry2.out"; status=$?
[ $status = 1 ] || fail "case retry: the same pin again gave status $status, not 1"
printf 'route-parts: part 1, rows 7 to 9, started 2026-01-01 00:00:00 UTC\nError: out of memory\n' > "$d/part_session.log"
tclsh "$flow/route_parts_retry.tcl" "$d" > "$dir/retry3.out"; status=$?
[ $status = 1 ] || fail "case retry: a stop without DRT-1231 gave status $status, not 1"

if [ $failed = 0 ]; then
    echo "route-parts-test: pass, 6 cases (done at no marker, a part after one with no marker, stale thread count, missing marker count, stale pin list, retry decision)"
fi
exit $failed

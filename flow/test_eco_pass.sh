#!/bin/sh
# ============================================================================
# test_eco_pass.sh : flow/eco_pass.sh against a stand-in for OpenROAD
# ============================================================================
#
# The stand-in writes the log lines that the router writes and the files
# that eco.tcl writes before detailed routing, as each case asks. The
# wrapper must retry on DRT-1231 with every pin named so far (backslashes
# kept); after three such retries, or on a stop at a pin already handled,
# route every net again once (ECO_REROUTE_ALL, no pins); and fail on any
# other error, on a failure of that last session and on a pass that did not
# reach detailed routing. Exits 1 on any wrong verdict.

set -u
here=$(cd "$(dirname "$0")" && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

cat > "$work/openroad" <<'STUB'
#!/bin/sh
log=""
while [ $# -gt 1 ]; do
  [ "$1" = "-log" ] && log=$2
  shift
done
script=$(basename "$1")
before=${OUT_DB%.odb}.before_drt
count=$(cat "$STUB_COUNT" 2>/dev/null || echo 0)
echo $((count + 1)) > "$STUB_COUNT"
pin_a='u_broadcast.key_data\[32\]_reg/SE'
pin_b='u_feed.q\[3\]_reg/D'
stop() { echo "[ERROR DRT-1231] Pin $1 does not have access point" >> "$log"; exit 1; }
case "$STUB_MODE:$script" in
  ok:eco.tcl) echo done > "$log"; exit 0 ;;
  other:eco.tcl) touch "$before.odb" "$before.txt"; echo "[ERROR GRT-0013] net lost" > "$log"; exit 1 ;;
  nodb:eco.tcl) : > "$log"; stop "$pin_a" ;;
  *:eco.tcl) touch "$before.odb" "$before.txt"; : > "$log"; stop "$pin_a" ;;
  retry:eco_retry.tcl)
    [ "$ECO_STOPPED_PINS" = "$pin_a" ] || { echo "pins: $ECO_STOPPED_PINS" > "$log"; exit 1; }
    echo routed > "$log"; exit 0 ;;
  again:eco_retry.tcl|againfail:eco_retry.tcl)
    if [ "${ECO_REROUTE_ALL:-}" = 1 ]; then
      [ "$STUB_MODE" = again ] && { echo routed > "$log"; exit 0; }
      : > "$log"; stop "$pin_b"
    fi
    : > "$log"; stop "$pin_a" ;;
  four:eco_retry.tcl)
    if [ "${ECO_REROUTE_ALL:-}" = 1 ]; then
      [ -z "$ECO_STOPPED_PINS" ] || { echo "pins given to the full reroute" > "$log"; exit 1; }
      echo routed > "$log"; exit 0
    fi
    : > "$log"; stop "u_pin_$count/D" ;;
  second:eco_retry.tcl)
    if [ "$count" -eq 1 ]; then : > "$log"; stop "$pin_b"; fi
    expect=$(printf '%s\n%s' "$pin_a" "$pin_b")
    [ "$ECO_STOPPED_PINS" = "$expect" ] || { echo "pins: $ECO_STOPPED_PINS" > "$log"; exit 1; }
    echo routed > "$log"; exit 0 ;;
esac
echo "stub: no case for $STUB_MODE:$script" > "$log"; exit 2
STUB
chmod +x "$work/openroad"

failures=0
# mode, wrapper status expected, sessions expected
for case in "ok 0 1" "retry 0 2" "second 0 3" "other 1 1" "again 0 3" "againfail 1 3" "four 0 5" "nodb 1 1"; do
  set -- $case
  rm -f "$work"/pass* "$work/count"
  STUB_MODE=$1 STUB_COUNT=$work/count OPENROAD=$work/openroad THREADS=1 \
    OUT_DB=$work/pass.odb timeout 60 sh "$here/eco_pass.sh" "$work/pass.log" > "$work/out" 2>&1
  status=$?
  [ $status -eq 0 ] || status=1
  sessions=$(cat "$work/count")
  if [ "$status" = "$2" ] && [ "$sessions" = "$3" ]; then
    echo "PASS  $1 (status $status, $sessions sessions)"
  else
    echo "FAIL  $1 (status $status, $sessions sessions; expected $2, $3)"
    cat "$work/out"
    failures=$((failures + 1))
  fi
done
[ $failures -eq 0 ] || { echo "test_eco_pass: $failures cases wrong"; exit 1; }
echo "test_eco_pass: every case as expected"

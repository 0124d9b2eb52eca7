#!/bin/sh
# ============================================================================
# eco_pass.sh LOG : one ECO pass (flow/eco.tcl), with its detailed routing
# run again in a new session when the router stops on DRT-1231
# ============================================================================
#
# Takes the environment of flow/eco.tcl and OPENROAD. If the pass fails
# and its log ends on "[ERROR DRT-1231] Pin NAME does not have access
# point", flow/eco_retry.tcl reads the pass's database from before its
# detailed routing, takes off the wires of the nets on every pin named so
# far, and routes again (log LOG with .retryN.log), three times at most.
# When the router stops on DRT-1231 once more after those, or again at a
# pin already handled, one last session (.retry_all.log) takes off the
# wires of every signal net that has global-route guides and routes them
# all again from their guides. Any other failure, or a missing database,
# fails the pass. The log is read once the session has ended, since the
# router's error line is not yet in it while the session runs.

set -u
log=$1
here=$(dirname "$0")
before=${OUT_DB%.odb}.before_drt
pins=${OUT_DB%.odb}.stopped_pins
rm -f "$before.odb" "$before.txt" "$pins"
: > "$pins"

"$OPENROAD" -exit -threads "$THREADS" -log "$log" "$here/eco.tcl"
status=$?
[ $status -eq 0 ] && exit 0
last=$log
attempt=1
while :; do
  stopped=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point[[:space:]]*$/\1/p' "$last" | sort -u)
  if [ "$last" = "${log%.log}.retry_all.log" ]; then
    echo "eco_pass: routing every net again failed too (status $status)"
    printf '%s\n' "$stopped"
    exit 1
  fi
  if [ -z "$stopped" ]; then
    echo "eco_pass: $last ends without DRT-1231 (status $status); no retry"
    exit 1
  fi
  if [ ! -f "$before.txt" ]; then
    echo "eco_pass: $before.txt is missing; the pass did not reach detailed routing"
    exit 1
  fi
  fresh=$(printf '%s\n' "$stopped" | grep -v -x -F -f "$pins" || true)
  if [ -z "$fresh" ] || [ $attempt -gt 3 ]; then
    if [ -z "$fresh" ]; then
      echo "eco_pass: $last stopped again at a pin already handled:"
    else
      echo "eco_pass: $last stopped on DRT-1231 after three retries, at:"
    fi
    printf '%s\n' "$stopped"
    echo "eco_pass: every signal net with guides is routed again"
    retry_log=${log%.log}.retry_all.log
    ECO_STOPPED_PINS= ECO_REROUTE_ALL=1 "$OPENROAD" -exit -threads "$THREADS" -log "$retry_log" "$here/eco_retry.tcl"
    status=$?
    [ $status -eq 0 ] && exit 0
    last=$retry_log
    continue
  fi
  printf '%s\n' "$fresh" >> "$pins"
  echo "eco_pass: retry $attempt after DRT-1231 at:"
  cat "$pins"
  retry_log=${log%.log}.retry$attempt.log
  ECO_STOPPED_PINS=$(cat "$pins") "$OPENROAD" -exit -threads "$THREADS" -log "$retry_log" "$here/eco_retry.tcl"
  status=$?
  [ $status -eq 0 ] && exit 0
  last=$retry_log
  attempt=$((attempt + 1))
done

#!/usr/bin/env bash
# Detailed route of the ECO in up to five sessions (eco_route.tcl). Each session that stops on a
# pin without access point adds the pin to the list, and the next one destroys the wires of the
# nets around every listed pin: within 2 um in the second session, and 1 um more in each after.
set -uo pipefail
: "${ECO_PLACED:?}" "${ECO_PINS:?}" "${OUTPUT:?}" "${REPORTS:?}" "${ECO_ROUND:?}"
rm -f "$ECO_PINS"
touch "$ECO_PINS"
for attempt in 1 2 3 4 5; do
  export ECO_RADIUS=$attempt ECO_LOG=$REPORTS/eco${ECO_ROUND}_route_$attempt.log
  echo "ECO route: session $attempt"
  env "$@" > "$ECO_LOG" 2>&1
  status=$?
  grep -E '^(ECO route|routing violations)|DRT-1231' "$ECO_LOG"
  if [ $status -eq 0 ] && [ -f "$OUTPUT" ]; then
    cat "$ECO_LOG"
    exit 0
  fi
  [ $status -eq 3 ] || { tail -20 "$ECO_LOG"; exit 1; }
  pins=$(sed -n 's/.*DRT-1231\] Pin \(\S*\) does not have access point.*/\1/p' "$ECO_LOG")
  [ -n "$pins" ] || { tail -20 "$ECO_LOG"; echo "ECO route: stopped without a pin to clear"; exit 1; }
  echo "$pins" >> "$ECO_PINS"
done
echo "ECO route: pins without access point after five sessions"
exit 1

#!/bin/sh
# Runs an ECO stage: its script, and, when the script's detailed route
# stopped on a pin without access point and ended with code 3 after writing
# $STAGE_OUT.resume.odb (see eco_detailed_route in eco.tcl), the route alone
# in a fresh session on that database, at most three times. Any other end
# is the stage's result.
# usage: eco_stage.sh SCRIPT LOG   (the stage's environment, with STAGE_OUT,
#        ECO_NAME and NUM_CORES set)
script=$1
log=$2
openroad -threads "$NUM_CORES" -no_init -no_splash -exit "$script" > "$log" 2>&1
rc=$?
attempt=1
while [ "$rc" -eq 3 ] && [ "$attempt" -le 3 ]; do
  if [ ! -s "$STAGE_OUT.resume.odb" ]; then
    echo "Error: the ECO ended with code 3 but wrote no $STAGE_OUT.resume.odb" >> "$log"
    exit 1
  fi
  mv "$STAGE_OUT.resume.odb" "$STAGE_OUT.route_in.odb"
  route_log="${log%.log}_route$attempt.log"
  STAGE_IN="$STAGE_OUT.route_in.odb" openroad -threads "$NUM_CORES" -no_init -no_splash -exit \
    "$FLOW_DIR/common/eco_route.tcl" > "$route_log" 2>&1
  rc=$?
  cat "$route_log" >> "$log"
  attempt=$((attempt + 1))
done
rm -f "$STAGE_OUT.route_in.odb"
if [ "$rc" -eq 3 ]; then
  echo "Error: the ECO route stopped on pins without access point four times" >> "$log"
  exit 1
fi
exit "$rc"

#!/bin/bash
# One ECO round: repair and legalization (eco.tcl), then the detailed route
# (eco_route.tcl), which routes every signal net again where ECO_ROUTE_ALL
# is 1, in a new session for each pin the router stops on, at most three.
# Arguments: the openroad command. Environment: BUILD, ECO_FROM, ECO_TO and
# the flow's variables.
set -u
scripts=$(dirname "$0")
rm -f "$BUILD/${ECO_TO}_placed.odb" "$BUILD/${ECO_TO}_stuck.txt" "$BUILD/${ECO_TO}_failed.odb" "$BUILD/${ECO_TO}.odb"
"$@" "$scripts/eco.tcl" || exit 1
# A round that changed nothing writes its database without a route.
if [ ! -f "$BUILD/${ECO_TO}_placed.odb" ]; then
  test -f "$BUILD/${ECO_TO}.odb" || { echo "eco_round: eco.tcl wrote no database"; exit 1; }
  exit 0
fi
for session in 1 2 3; do
  echo "eco_round: route session $session"
  "$@" "$scripts/eco_route.tcl"
  status=$?
  case $status in
    0) rm -f "$BUILD/${ECO_TO}_placed.odb"; exit 0 ;;
    3) ;;
    *) exit 1 ;;
  esac
done
echo "eco_round: the router stopped on a pin without access point in three sessions"
exit 1

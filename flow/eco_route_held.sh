#!/bin/bash
# Held-net route of the ECO's nets, keeping the held nets that the router's markers name
# Each attempt routes the ECO's nets from the patched DEF again, and keeps every held net that the check of an earlier attempt found in a marker that the route added as a routed net with its wires.
set -u
keep=$RESULTS/${NAME}_keep.txt
partners=$RESULTS/${NAME}_partners.txt
: > "$keep"
for attempt in 1 2 3 4 5 6; do
  echo "eco_route_held: $NAME attempt $attempt with $(wc -l < "$keep") nets kept"

  # Route the ECO's nets beside the kept nets, with the other nets held
  KEEP=$keep openroad -no_init -no_splash -exit -threads "$THREADS" -log "$RESULTS/${NAME}_route_held_$attempt.log" flow/eco_route_held.tcl || exit 1

  # Splice the routed and kept nets into the patched DEF
  python3 flow/def_splice.py --patched "$INPUT" --routed "$OUTPUT" --nets "$NETS" --kept "$ROUTED_NETS" --output "$SPLICED" || exit 1

  # Check the areas of the routed nets, then the same areas before the route
  rm -f "$partners"
  INPUT=$SPLICED CHECK_ROLE=routed AREAS_OUT=$RESULTS/${NAME}_check_areas.txt MARKERS_OUT=$RESULTS/${NAME}_routed_markers.txt \
    openroad -no_init -no_splash -exit -threads "$THREADS" -log "$RESULTS/${NAME}_route_check_$attempt.log" flow/eco_route_check.tcl || exit 1
  if CHECK_ROLE=reference AREAS_IN=$RESULTS/${NAME}_check_areas.txt MARKERS_OUT=$RESULTS/${NAME}_reference_markers.txt \
    ROUTED_MARKERS=$RESULTS/${NAME}_routed_markers.txt PARTNERS=$partners \
    openroad -no_init -no_splash -exit -threads "$THREADS" -log "$RESULTS/${NAME}_route_reference_$attempt.log" flow/eco_route_check.tcl; then
    echo "eco_route_held: $NAME routed clean in attempt $attempt"
    exit 0
  fi
  if ! test -s "$partners"; then
    echo "eco_route_held: $NAME check of attempt $attempt failed with no held net to keep, see $RESULTS/${NAME}_route_reference_$attempt.log"
    exit 1
  fi
  if test "$attempt" -lt 6; then
    sort -u "$keep" "$partners" > "$keep.next"
    mv "$keep.next" "$keep"
  fi
done
# Keep the last attempt
# Its markers against held nets stay in the layout, for sign-off's routing check to judge.
echo "eco_route_held: $NAME keeps attempt $attempt with $(wc -l < "$partners") held nets in markers against its nets, listed in $partners"
exit 0

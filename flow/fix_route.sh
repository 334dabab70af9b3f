#!/bin/bash
# The physical ECO's detailed routing (make's fix stage runs it with the
# flow's environment; OUT is the stage's folder). The changed nets are
# routed with every other routed net held (flow/hold_wires.py). A violation
# that the router cannot clear with a held net in the way (revision A's
# first run of this stage: one M2 short between a new slew buffer's net and
# a held net, through 64 passes) sends that held net into the next round
# with the changed ones. The stage fails if violations remain after three
# rounds. The first two rounds stop after 16 of the router's iterations: in
# every first round of the input-repeater run's tops and of the clock-tree
# run's bank, the last 1 to 11 violations against held nets stood unchanged
# from about the 16th iteration to the 45th or later (10 to 30 minutes),
# and the second round, with those held nets released, ended clean within 4
# to 6 iterations. The last round runs the router to its own end.
set -u
out=$OUT
sort -u "$out/changed.txt" > "$out/route_nets.txt"
for round in 1 2 3; do
  openroad -python -exit flow/hold_wires.py hold "$out/edited.odb" "$out/route_nets.txt" "$out/held.odb" \
    "$out/held.txt" > "$out/hold_$round.log" 2>&1 || { tail -5 "$out/hold_$round.log"; exit 1; }
  end_iter=16
  [ "$round" -eq 3 ] && end_iter=0
  END_ITER=$end_iter openroad -no_splash -exit -log "$out/fix_route_$round.log" flow/fix_route.tcl > "$out/fix_route_$round.out" 2>&1 \
    || { tail -5 "$out/fix_route_$round.out"; exit 1; }
  [ -f "$out/fix_drc.rpt" ] || { echo "fix_route: round $round wrote no violation report"; exit 1; }
  violations=$(grep -c '^violation type' "$out/fix_drc.rpt")
  echo "fix_route: round $round, $(wc -l < "$out/route_nets.txt") nets routed, $violations violations left"
  if [ "$violations" -eq 0 ]; then
    exit 0
  fi
  grep -o 'net:[^ ]*' "$out/fix_drc.rpt" | sed 's/^net://' | grep -v -x -e VDD -e VSS \
    | sort -u - "$out/route_nets.txt" > "$out/route_nets.new"
  mv "$out/route_nets.new" "$out/route_nets.txt"
  cp "$out/fix_drc.rpt" "$out/fix_drc_$round.rpt"
done
echo "fix_route: violations left after three rounds"
exit 1

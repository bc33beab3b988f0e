#!/bin/bash
# Self-test of the view checks

set -u
out=$SELFTEST_DIR
mkdir -p "$out"
failures=0
started=$SECONDS

progress() {
  printf 'views_selftest: %4d s  %s\n' $((SECONDS - started)) "$1"
}

# Run one check on its fault and expect it to fail
# The pattern must appear on a FAIL line, so that a crash or an unrelated miss does not count.
expect_failure() {
  local name=$1 pattern=$2 log=$out/$1.log
  shift 2
  progress "running $name on its fault"
  "$@" > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q -E "^FAIL.*$pattern" "$log"; then
    echo "PASS views_selftest $name: the check failed with status $status, first: $(grep -m1 -E "^FAIL.*$pattern" "$log")"
  else
    echo "FAIL views_selftest $name: status $status, no FAIL line for '$pattern', see $log"
    failures=$((failures + 1))
  fi
}

# Check that the views exist
sdc=$TILE_DIR/handoff/${TILE}_func_ss.sdc
model=$TILE_VIEWS/${TILE}_ss.lib
for file in "$TILE_DIR/final.odb" "$TILE_DIR/final.v" "$TILE_DIR/final_ss.spef" "$TILE_LEF" "$model" "$sdc" "$sdc.slack"; do
  [ -f "$file" ] || { echo "FAIL views_selftest: $file does not exist"; exit 1; }
done

# Move one pin of the abstract by two M5 tracks
pin=$(grep -m1 -E '^  PIN ' "$TILE_LEF" | awk '{print $2}')
awk -v pin="$pin" '
  $1 == "PIN" && $2 == pin { inside = 1 }
  inside && $1 == "RECT" && !moved { $2 = sprintf("%.3f", $2 + 0.096); $4 = sprintf("%.3f", $4 + 0.096); $0 = "        " $0; moved = 1 }
  $1 == "END" && $2 == pin { inside = 0 }
  { print }' "$TILE_LEF" > "$out/abstract.lef"
cmp -s "$TILE_LEF" "$out/abstract.lef" && { echo "FAIL views_selftest: no pin of $TILE_LEF was moved"; exit 1; }
progress "moved pin $pin of the abstract"
expect_failure abstract_lef "pin layers and boxes" \
  env INPUT="$TILE_DIR/final.odb" DEF="$TILE_DIR/final.def" LEF="$out/abstract.lef" BLOCKED_LAYERS="M1 M2 M3 M4 M5" $OPENROAD_PYTHON checks/abstract_lef.py

# Add 20 ps to one setup arc of the timing model
awk '
  /timing_type : setup_rising/ { setup = 1 }
  setup && /values\("/ && !changed { match($0, /"[^"]*"/); value = substr($0, RSTART + 1, RLENGTH - 2); sub(/"[^"]*"/, sprintf("\"%.5f\"", value + 20)); changed = 1 }
  { print }' "$model" > "$out/model.lib"
cmp -s "$model" "$out/model.lib" && { echo "FAIL views_selftest: no setup arc of $model was changed"; exit 1; }
progress "added 20 ps to the first setup arc of the timing model"
expect_failure liberty_model "setup:" \
  bash -c "DESIGN=$TILE CORNER=ss NETLIST=$TILE_DIR/final.v SPEF=$TILE_DIR/final_ss.spef SDC=$sdc LIBS=\"$LIBS\" \
    MEASURED=$out/model_measured.txt $STA checks/liberty_model.tcl && \
    python3 checks/liberty_model.py --model $out/model.lib --measured $out/model_measured.txt --tolerance $LIBERTY_MODEL_TOLERANCE"

# Add 5 fF to the own capacitance of one output pin of the timing model
awk '
  /direction : output;/ { output = 1 }
  output && /capacitance :/ && !changed { match($0, /[0-9.]+/); sub(/[0-9.]+/, sprintf("%.4f", substr($0, RSTART, RLENGTH) + 5)); changed = 1 }
  { print }' "$model" > "$out/model_load.lib"
cmp -s "$model" "$out/model_load.lib" && { echo "FAIL views_selftest: no output pin of $model was changed"; exit 1; }
progress "added 5 fF to the first output pin of the timing model"
expect_failure liberty_model_load "clock_to_output:" \
  python3 checks/liberty_model.py --model $out/model_load.lib --measured $out/model_measured.txt --tolerance $LIBERTY_MODEL_TOLERANCE

# Add 50 ps to one input budget of the stand-alone SDC
awk '
  /^set_input_delay .* -max / && !changed { $2 = sprintf("%.4f", $2 + 50); changed = 1 }
  { print }' "$sdc" > "$out/standalone.sdc"
cmp -s "$sdc" "$out/standalone.sdc" && { echo "FAIL views_selftest: no input budget of $sdc was changed"; exit 1; }
progress "added 50 ps to the first input budget of the stand-alone SDC"
expect_failure standalone_sdc "port slacks differ" \
  env DESIGN="$TILE" SDC="$out/standalone.sdc" RECORD="$sdc.slack" NETLIST="$TILE_DIR/final.v" SPEF="$TILE_DIR/final_ss.spef" \
  LIBS="$LIBS" TOLERANCE="$STANDALONE_SDC_TOLERANCE" $STA checks/standalone_sdc.tcl

if [ $failures -ne 0 ]; then
  progress "$failures checks passed a faulty input"
  exit 1
fi
progress "every check failed on its fault"

#!/bin/sh
# Build and run the clock controller capture test
set -e
cd "$(dirname "$0")/../.."

out=build/occ
netlist=
spef=
slow_liberty=
fast_liberty=
while [ $# -gt 0 ]; do
  case "$1" in
    --out) out=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --spef) spef=$2; shift 2 ;;
    --slow-liberty) slow_liberty=$2; shift 2 ;;
    --fast-liberty) fast_liberty=$2; shift 2 ;;
    *) break ;;
  esac
done
mkdir -p "$out"
status=0
start=$(date +%s)

# Judge one simulation log by its last lines
judge() {
  grep -v '^VCD' "$1" | grep -E '^(smp|mac) |^PASS|^FAIL' | tail -n 14
  if ! tail -n 3 "$1" | grep -q '^PASS'; then
    status=1
  fi
}

# RTL with the kit cell models
echo "occ: building the RTL run into $out"
iverilog -g2012 -s occ_tb -o "$out/occ_tb.vvp" \
  tests/cells/ICGx1_ASAP7_75t_R.sv tests/cells/AO22x1_ASAP7_75t_R.sv tests/cells/INVx1_ASAP7_75t_R.sv tests/cells/BUFx2_ASAP7_75t_R.sv \
  rtl/synchronizer.sv rtl/clock_gate.sv rtl/clock_mux.sv rtl/occ.sv tests/occ/occ_switch_check.sv \
  tests/occ/occ_monitor.sv tests/occ/occ_tb.sv
for seed in 1 2 3 4; do
  echo "occ: RTL seed $seed"
  vvp -n "$out/occ_tb.vvp" +seed=$seed "$@" > "$out/rtl_seed$seed.log" 2>&1 || true
  judge "$out/rtl_seed$seed.log"
done

# Final netlist with routed delays
# A missing input fails the run, because the RTL alone cannot show a runt.
for file in "$netlist" "$spef"; do
  if [ -z "$file" ] || [ ! -s "$file" ]; then
    echo "occ: FAIL missing final netlist or parasitics '$file'"
    exit 1
  fi
done
if [ -z "$slow_liberty" ] || [ -z "$fast_liberty" ]; then
  echo "occ: FAIL no SS or FF Liberty given"
  exit 1
fi

# Write SDF for each corner
for corner in ss ff; do
  if [ $corner = ss ]; then liberty=$slow_liberty; else liberty=$fast_liberty; fi
  echo "occ: writing $corner SDF from $spef"
  rm -f "$out/final_$corner.sdf"
  OCC_LIBERTY="$liberty" OCC_NETLIST="$netlist" OCC_SPEF="$spef" OCC_SDF="$out/final_$corner.sdf" \
    sta -no_init -no_splash -exit tests/occ/write_sdf.tcl > "$out/sdf_$corner.log" 2>&1 || true
  grep -E 'occ sdf|unannotated|^Error' "$out/sdf_$corner.log" || true
  if [ ! -s "$out/final_$corner.sdf" ] || grep -q '^Error' "$out/sdf_$corner.log"; then
    echo "occ: FAIL no $corner SDF, see $out/sdf_$corner.log"
    exit 1
  fi
done

# Cut out the controllers and their far leaves
python3 tests/occ/extract_occ.py --netlist "$netlist" --sdf ss "$out/final_ss.sdf" --sdf ff "$out/final_ff.sdf" \
  --liberty $slow_liberty --parasitics-log "$out/sdf_ss.log" --out "$out/timed" --shorten-pulse occ_smp 440
models=
for cell in $(cat "$out/timed/cell_types.txt"); do
  if [ ! -f "tests/cells/$cell.sv" ]; then
    echo "occ: FAIL no simulation model tests/cells/$cell.sv"
    exit 1
  fi
  models="$models tests/cells/$cell.sv"
done

# Run one timed simulation and judge its SDF annotation
run_timed() {
  corner=$1
  sdf=$2
  log=$3
  shift 3
  vvp -n "$out/timed/occ_$corner.vvp" -sdf-warn +sdf="$sdf" "$@" > "$log" 2>&1 || true
  if grep -q 'SDF ERROR\|SDF WARNING' "$log"; then
    grep 'SDF ERROR\|SDF WARNING' "$log" | head -n 5
    echo "FAIL: SDF annotation incomplete" >> "$log"
  fi
}

# Build and run each corner
# SS takes the late delay of each arc and FF the early one.
for corner in ss ff; do
  if [ $corner = ss ]; then pick=max; else pick=min; fi
  echo "occ: building the timed $corner run"
  iverilog -g2012 -gspecify -ginterconnect -T$pick -DTIMED -s occ_tb -o "$out/timed/occ_$corner.vvp" \
    "$out/timed/occ_timed.v" $models tests/occ/occ_switch_check.sv tests/occ/occ_monitor.sv tests/occ/occ_tb.sv
  for seed in 1 2 3 4; do
    echo "occ: timed $corner seed $seed"
    run_timed $corner "$out/timed/occ_timed_$corner.sdf" "$out/timed_${corner}_seed$seed.log" +seed=$seed "$@"
    judge "$out/timed_${corner}_seed$seed.log"
  done
done

# A shortened pulse must fail
# The occ_smp mux rises 440 ps late in this SDF, which leaves high phases of
# about 70 ps at its output.
echo "occ: timed ss with a shortened occ_smp pulse, which must fail"
log="$out/timed_ss_short.log"
run_timed ss "$out/timed/occ_timed_ss_short.sdf" "$log" +seed=1 +captures=100
grep -m 3 'runt' "$log" || true
if tail -n 3 "$log" | grep -q '^FAIL' && grep -q 'smp clock_out: runt high phase' "$log" &&
  ! grep -q 'SDF ERROR\|SDF WARNING' "$log"; then
  echo "occ: the shortened pulse failed as it must"
else
  echo "occ: FAIL the shortened pulse was not seen"
  status=1
fi

echo "occ: $(( $(date +%s) - start )) s"
if [ $status -eq 0 ]; then
  echo "occ: PASS"
else
  echo "occ: FAIL"
fi
exit $status

#!/bin/sh
# Build and run the four-state reset test
set -e
cd "$(dirname "$0")/../.."
out=build/xprop
mkdir -p "$out"

# Elaborate the RTL with Yosys, since Icarus reads only part of its SystemVerilog
# The kit cells and the macro models stay black boxes there and are simulated
# from their own models below.
echo "xprop: elaborating the RTL into $out"
cat > "$out/elaborate.ys" <<SCRIPT
read_verilog -sv -lib tests/cells/ICGx1_ASAP7_75t_R.sv tests/cells/AO22x1_ASAP7_75t_R.sv tests/cells/INVx1_ASAP7_75t_R.sv tests/cells/BUFx2_ASAP7_75t_R.sv tests/cells/DFFASRHQNx1_ASAP7_75t_R.sv rtl/models/fakeram7_256x256.v rtl/models/fakeregfile_128x64.v
read_slang --top mousebird_bce $(ls rtl/*.sv | tr '\n' ' ')
hierarchy -top mousebird_bce
proc
opt_clean
write_verilog -noattr $out/mousebird_bce_elaborated.v
SCRIPT
yosys -q -l "$out/elaborate.log" -s "$out/elaborate.ys" > /dev/null

echo "xprop: building"
iverilog -g2012 -o "$out/xprop_tb.vvp" -s xprop_tb \
  tests/cells/*.sv rtl/models/*.v "$out/mousebird_bce_elaborated.v" tests/xprop/xprop_tb.sv

echo "xprop: running"
vvp -n "$out/xprop_tb.vvp" "$@" > "$out/xprop.log" 2>&1 || true
tail -n 20 "$out/xprop.log"
if tail -n 3 "$out/xprop.log" | grep -q '^PASS'; then
  echo "xprop: PASS"
else
  echo "xprop: FAIL"
  exit 1
fi

#!/bin/bash
# Testbench time of the RTL with groups of clock gates held open, for measurement only.
#
# Usage: scripts/bench_gate_variants.sh SCRATCH [REPEATS]
#
# For each variant below, this copies the project (without build/) to SCRATCH/VARIANT/project,
# replaces the copy's clock gate by one that passes its clock unchanged where an instance asks for
# it, builds and runs the locked bench there with `signoff run signoff/shelduck_scl.toml --only
# bench -j 4 --out SCRATCH/VARIANT/signoff`, and then repeats every run REPEATS times (default 5)
# with scripts/bench_repeat.py, one run at a time. Results go to SCRATCH/VARIANT/repeats.txt.
#
# Variants:
#   gated       the RTL as it is
#   open_core   the partition's core clock gate open
#   open_units  the partition's unit gates open: the register block's access gate, the scaler's
#               input and pipeline gates, the gearbox's queue gate, the converter's product gate,
#               the settings' load and derive gates, the picture gate and the candidate gate
#   open_sram   the partition's SRAM port gates open (the macros keep their own enables)
#   open_both   open_units and open_sram together
#
# A gate held open changes the function where registers rely on it as their only enable, so some
# runs of open_units and open_both fail; bench_repeat.py marks them. Nothing here is part of the
# design or of sign-off, and nothing is written into the repository.
set -euo pipefail
if [ $# -lt 1 ]; then
  sed -n 3,4p "$0" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
scratch=$(mkdir -p "$1" && cd "$1" && pwd)
repeats=${2:-5}
case "$scratch" in
  "$root"|"$root"/*) echo "SCRATCH must lie outside the repository" >&2; exit 2 ;;
esac

open_units="horizontal_scaler pixel_gearbox pixel_settings pixel_side read_phase_loop rgb_to_ycbcr"
open_sram="line_buffer_ram coefficient_ram"

open_all_in() {  # FILE...: hold every gate instance of these files open
  for file in "$@"; do
    sed -i 's/clock_gate u_/clock_gate #(.HOLD_OPEN(1)) u_/' "$file"
  done
}

status=0
for variant in gated open_core open_units open_sram open_both; do
  dir=$scratch/$variant
  rm -rf "$dir"
  mkdir -p "$dir/project"
  (cd "$root" && tar --exclude=./build --exclude=./.git -cf - .) | (cd "$dir/project" && tar -xf -)
  rtl=$dir/project/rtl
  if [ "$variant" != gated ]; then
    cat > "$rtl/clock_gate.sv" <<'EOF'
// scratch copy for a testbench-time measurement: HOLD_OPEN passes the clock unchanged
module clock_gate #(
  parameter bit HOLD_OPEN = 1'b0
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  if (HOLD_OPEN) begin : g_open
    assign gated_clk = clk;
  end else begin : g_cell
    sg13g2_slgcp_1 u_cell (.CLK(clk), .GATE(enable), .SCE(test_enable), .GCLK(gated_clk));
  end
endmodule
EOF
  fi
  case $variant in
    open_core)
      sed -i 's/clock_gate u_core_gate/clock_gate #(.HOLD_OPEN(1)) u_core_gate/' "$rtl/partition_registers.sv" ;;
    open_units)
      open_all_in $(for m in $open_units; do echo "$rtl/$m.sv"; done)
      sed -i 's/clock_gate u_access_gate/clock_gate #(.HOLD_OPEN(1)) u_access_gate/' "$rtl/partition_registers.sv" ;;
    open_sram)
      open_all_in $(for m in $open_sram; do echo "$rtl/$m.sv"; done) ;;
    open_both)
      open_all_in $(for m in $open_units $open_sram; do echo "$rtl/$m.sv"; done)
      sed -i 's/clock_gate u_access_gate/clock_gate #(.HOLD_OPEN(1)) u_access_gate/' "$rtl/partition_registers.sv" ;;
  esac
  if [ "$variant" != gated ] && ! grep -q "HOLD_OPEN(1)" "$rtl"/*.sv; then
    echo "$variant: no gate was held open" >&2
    exit 1
  fi
  (cd "$dir/project" && signoff run signoff/shelduck_scl.toml --only bench -j 4 --out "$dir/signoff") \
    > "$dir/signoff.log" 2>&1 || true
  if ! python3 "$root/scripts/bench_repeat.py" "$dir/signoff/bench" "$repeats" > "$dir/repeats.txt"; then
    status=1
  fi
  echo "$variant: $(grep '^sum of least' "$dir/repeats.txt"); $(grep '^sum of greatest' "$dir/repeats.txt")"
done
exit $status

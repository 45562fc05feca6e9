#!/bin/sh
# ---------------------------------------------------------------------------
# kit_cell_models.sh  Run-time copies of the kit's cell models per flavour
# ---------------------------------------------------------------------------

set -eu

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    echo "usage: kit_cell_models.sh OUT_DIR [CLOCK_TO_OUTPUT_NS]" >&2
    exit 1
fi
out_dir=$1
clock_to_output=${2:-}
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out_dir"

# Flop outputs change in the same time step as the clock in a zero-delay run,
# so a flop behind a clock gate can take its neighbour's new value. A small
# clock-to-output delay on the flop and latch outputs keeps every capture on
# the old value.
output_delay=""
if [ -n "$clock_to_output" ]; then
    output_delay="#($clock_to_output) "
fi

# The kit models only the RVT flavour. LVT and SLVT cells share its
# functions, so their copies only change the name suffix.
for flavour in R L SL; do
    target=$out_dir/asap7_cells_$flavour.v
    rm -f "$target.part"
    for file in "$models"/asap7sc7p5t_*_RVT_*.v; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
            -e "s/^\(\s*\)buf (\(QN\?\), int_fwire_\(IQN\?\));/\1buf $output_delay(\2, int_fwire_\3);/" \
            "$file" >> "$target.part"
    done
    count=$(grep -c '^module' "$target.part")
    delayed=$(grep -c "buf $output_delay(QN\?, int_fwire_IQN\?);" "$target.part" || true)
    if [ "$count" -lt 150 ] || [ "$delayed" -lt 20 ]; then
        echo "kit_cell_models: $count cell models and $delayed sequential outputs in $target" >&2
        exit 1
    fi
    mv "$target.part" "$target"
    echo "kit_cell_models: $count cells in $target, $delayed sequential outputs${clock_to_output:+ delayed by $clock_to_output ns}"
done

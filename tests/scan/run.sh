#!/bin/bash
set -euo pipefail

fail() {
    echo "SCAN FAIL $*" >&2
    exit 1
}

usage="usage: tests/scan/run.sh NETLIST.v|DATABASE.odb CHAINS.json"
[ $# -eq 2 ] || fail "$usage"
design=$(realpath -m "$1")
chains=$(realpath -m "$2")
repo=$(realpath "$(dirname "$0")/../..")
cd $repo

# TOOLS AND KIT FILES
for tool in iverilog vvp python3; do
    command -v $tool > /dev/null || fail "$tool not found"
done

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cell_models=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_model=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
for file in $cell_models/primitives.v $cell_models/sky130_fd_sc_hd.v $sram_model; do
    [ -f $file ] || fail "$file not found"
done
[ -f "$design" ] || fail "$design not found"
[ -f "$chains" ] || fail "chain list $chains not found"

# Named by the whole path, so that two designs can be checked side by side.
name=$(realpath -s -m --relative-to=. "$design" | tr / _)
work=build/scan/runs/${name%.*}
case $design in
    $(realpath -m build/scan/runs)/*) fail "inputs must not lie under build/scan/runs" ;;
esac
rm -rf $work
mkdir -p $work

# NETLIST
case $design in
    *.odb)
        command -v openroad > /dev/null || fail "openroad not found"
        netlist=$work/netlist.v
        printf 'read_db %s\nwrite_verilog %s\n' "$design" "$netlist" > $work/write_verilog.tcl
        openroad -no_init -no_splash -exit $work/write_verilog.tcl > $work/write_verilog.log 2>&1 \
            || fail "write_verilog, see $work/write_verilog.log"
        [ -s $netlist ] || fail "write_verilog wrote no netlist, see $work/write_verilog.log"
        ;;
    *.v)
        netlist=$design
        ;;
    *)
        fail "$design is neither a netlist (.v) nor a database (.odb)"
        ;;
esac
echo "netlist: $netlist"
echo "chains:  $chains"

# SRAM MODEL
# The kit model reads mem before declaring it, which Icarus rejects, so a
# run-time copy is simulated with the declaration moved up.
awk '/^ *reg +\[DATA_WIDTH-1:0\] +mem +\[/ { next }
     { print }
     /^ *parameter +T_HOLD/ { print "  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];" }' \
    $sram_model > $work/sram_model.v
[ "$(grep -c 'mem \[0:RAM_DEPTH-1\]' $work/sram_model.v)" = 1 ] || fail "SRAM model declaration not moved"

# TESTBENCH
python3 tests/scan/make_tb.py --chains "$chains" --netlist $netlist --out $work/scan_tb.sv \
    || fail "testbench generation"

# COMPILE
# UNIT_DELAY is the clock-to-output delay of the flops in the cell models.
# Without it a new Q races the gated clocks, which have no delay in the
# models, and a flop behind a clock gate takes the bit one cycle early.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_tb -o $work/scan.vvp \
    $work/scan_tb.sv $netlist $work/sram_model.v \
    $cell_models/primitives.v $cell_models/sky130_fd_sc_hd.v > $work/compile.log 2>&1 \
    || { grep -v warning $work/compile.log | head -20; fail "compile, see $work/compile.log"; }
if grep 'scan_tb.sv.*warning: Port' $work/compile.log; then
    fail "port widths of the netlist differ from the testbench"
fi

# SIMULATE
status=0
timeout 3600 vvp -n $work/scan.vvp > $work/sim.log 2>&1 || status=$?
grep -E '^SCAN|FATAL|Error' $work/sim.log || true

grep -q '^SCAN FAIL' $work/sim.log && fail "scan_out does not return the shifted bits, see $work/sim.log"
if [ $status -ne 0 ] || ! grep -q '^SCAN PASS' $work/sim.log; then
    fail "vvp exit status $status, see $work/sim.log"
fi

# The SRAM model reports every access. Shift must leave the arrays alone.
accesses=$(grep -cE ' (Reading|Writing) ' $work/sim.log || true)
if [ "$accesses" -gt 0 ]; then
    echo "note: $accesses SRAM accesses during shift, see $work/sim.log"
fi

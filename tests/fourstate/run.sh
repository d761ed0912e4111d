#!/bin/bash
set -euo pipefail

fail() {
    echo "FOURSTATE FAIL $*" >&2
    exit 1
}

repo=$(realpath "$(dirname "$0")/../..")
rtl_dir=$repo/rtl
netlist=
while [ $# -gt 0 ]; do
    case $1 in
        --rtl)
            [ $# -ge 2 ] || fail "--rtl needs a directory"
            rtl_dir=$(realpath -m "$2")
            shift 2
            ;;
        -*)
            fail "unknown option $1, usage: tests/fourstate/run.sh [--rtl DIR] [NETLIST]"
            ;;
        *)
            netlist=$(realpath -m "$1")
            shift
            ;;
    esac
done
cd $repo

# TOOLS AND KIT FILES
for tool in iverilog vvp yosys; do
    command -v $tool > /dev/null || fail "$tool not found"
done

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cell_models=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
cell_lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
sram_model=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
sram_lib=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
for file in $cell_models/primitives.v $cell_models/sky130_fd_sc_hd.v $cell_lib $sram_model $sram_lib; do
    [ -f $file ] || fail "$file not found"
done

if [ -n "$netlist" ]; then
    [ -f "$netlist" ] || fail "netlist $netlist not found"
    work=build/fourstate/runs/netlist_$(realpath -s -m --relative-to=. "$netlist" | tr / _ | sed "s/\.v$//")
else
    [ -d "$rtl_dir" ] || fail "RTL directory $rtl_dir not found"
    work=build/fourstate/runs/rtl_$(realpath -s -m --relative-to=. "$rtl_dir" | tr / _)
fi
case ${netlist:-$rtl_dir} in
    $(realpath -m build/fourstate/runs)/*) fail "inputs must not lie under build/fourstate/runs" ;;
esac
rm -rf $work
mkdir -p $work

# SRAM MODEL
# The kit model reads mem before declaring it, which Icarus rejects, so a
# run-time copy is simulated with the declaration moved up.
awk '/^ *reg +\[DATA_WIDTH-1:0\] +mem +\[/ { next }
     { print }
     /^ *parameter +T_HOLD/ { print "  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];" }' \
    $sram_model > $work/sram_model.v
[ "$(grep -c 'mem \[0:RAM_DEPTH-1\]' $work/sram_model.v)" = 1 ] || fail "SRAM model declaration not moved"

# DESIGN
if [ -n "$netlist" ]; then
    design=$netlist
    echo "design: netlist $netlist"
else
    # Icarus cannot elaborate the RTL as written (variable indices into
    # multi-dimensional packed arrays), so Yosys elaborates it and writes plain
    # Verilog. proc turns if and case into multiplexers, which pass an unknown
    # select on to their output where the RTL's if would take the else branch.
    rtl_files=$(ls $rtl_dir/*.sv 2> /dev/null) || fail "no .sv files in $rtl_dir"
    design=$work/nerine_ccs_rtl.v
    echo "design: $rtl_dir/*.sv through read_slang, proc and write_verilog"
    TMPDIR=/tmp yosys -q -l $work/convert.log -p "
        read_liberty -lib $cell_lib
        read_liberty -lib $sram_lib
        read_slang -j 2 --top nerine_ccs --ignore-assertions $(echo $rtl_files)
        hierarchy -check -top nerine_ccs
        proc
        write_verilog -noattr $design" > /dev/null \
        || { tail -20 $work/convert.log; fail "RTL conversion, see $work/convert.log"; }
fi

# COMPILE
# UNIT_DELAY is the clock-to-output delay of the flops in the cell models.
# One nanosecond keeps a new flop output from racing the gated clocks of the
# netlist, which have no delay.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s fourstate_tb -o $work/fourstate.vvp \
    tests/fourstate/fourstate_tb.sv $design $work/sram_model.v \
    $cell_models/primitives.v $cell_models/sky130_fd_sc_hd.v > $work/compile.log 2>&1 \
    || { grep -v warning $work/compile.log | head -20; fail "compile, see $work/compile.log"; }
if grep 'fourstate_tb.sv.*warning: Port' $work/compile.log; then
    fail "port widths of nerine_ccs differ from the specification"
fi

# SIMULATE
status=0
timeout 300 vvp -n $work/fourstate.vvp > $work/sim.log 2>&1 || status=$?
grep -E '^FOURSTATE|FATAL|Error' $work/sim.log || true

if [ $status -ne 0 ] || ! grep -q '^FOURSTATE PASS' $work/sim.log; then
    fail "vvp exit status $status, see $work/sim.log"
fi

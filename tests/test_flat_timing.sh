#!/bin/sh
set -u
cd "$(dirname "$0")/.."
failures=0
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

if [ ! -f build/platform/cells_SS.list ]; then
    echo "FAIL: build/platform is missing, run make platform"
    exit 1
fi
if [ -z "${TIMER:-}" ]; then
    echo "FAIL: TIMER is not set, run the test through make test-flat-timing"
    exit 1
fi

# Two copies of a one-flop block in a row, each driving the next through an
# inverter of the top.
cat > "$work/block.v" <<'VERILOG'
module block (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  INVx1_ASAP7_75t_R u_inv (.A(d), .Y(n1));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n1), .QN(q));
endmodule
VERILOG
cat > "$work/top.v" <<'VERILOG'
module chip (clk, d, q);
  input clk;
  input d;
  output q;
  wire middle;
  wire inverted;
  block u_first (.clk(clk), .d(d), .q(middle));
  INVx1_ASAP7_75t_R u_between (.A(middle), .Y(inverted));
  block u_second (.clk(clk), .d(inverted), .q(q));
endmodule
VERILOG

write_spef() {
    cat > "$1" <<SPEF
*SPEF "IEEE 1481-1998"
*DESIGN "$2"
*DATE "0"
*VENDOR "test"
*PROGRAM "test"
*VERSION "0"
*DESIGN_FLOW "test"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*D_NET $3 1.0
*CONN
*I $4 O
*I $5 I
*CAP
1 $5 1.0
*RES
1 $4 $5 10.0
*END
SPEF
}
write_spef "$work/block.spef" block n1 u_inv:Y u_flop:D
write_spef "$work/top.spef" chip inverted u_between:Y u_between:A

write_sdc() {
    cat > "$1" <<SDC
create_clock -name clk -period $2 [get_ports clk]
set_input_delay -clock clk 100 [get_ports d]
set_output_delay -clock clk 0 [get_ports q]
SDC
}
write_sdc "$work/slow.sdc" 1176
write_sdc "$work/fast.sdc" 5

run() {
    env CORNER=ss MODE=func LIBS=build/platform/cells_SS.list TOP=chip \
        NETLISTS="$work/block.v $work/top.v" SPEF="$work/top.spef" BLOCK=block \
        BLOCK_SPEF="$work/block.spef" MACROS="" SDC="$1" REPORT="$work/report.txt" \
        $TIMER scripts/flat_timing.tcl > "$work/log.txt" 2>&1
}

if ! run "$work/slow.sdc"; then
    echo "FAIL: a design that meets 1176 ps was refused"
    tail -5 "$work/log.txt"
    failures=$((failures + 1))
elif ! grep -q "blocks 2" "$work/report.txt"; then
    echo "FAIL: the two copies of the block were not both read"
    failures=$((failures + 1))
fi

if run "$work/fast.sdc"; then
    echo "FAIL: a design that misses 5 ps passed"
    failures=$((failures + 1))
fi

if run "$work/missing.sdc"; then
    echo "FAIL: a missing SDC passed"
    failures=$((failures + 1))
fi

# Port budgets from the mean clock arrival: the sinks inside the blocks are
# left out of the reference, as at the top level with each block as a macro.
cat > "$work/mean.sdc" <<'SDC'
create_clock -name clk -period 1176 [get_ports clk]
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] 100 [get_ports d]
set_output_delay {*}[at_mean_arrival clk] 0 [get_ports q]
SDC
if ! run "$work/mean.sdc"; then
    echo "FAIL: a design that meets 1176 ps from the mean clock arrival was refused"
    tail -5 "$work/log.txt"
    failures=$((failures + 1))
elif ! grep -q "port reference of clk over 0 clock sinks of the top, 2 in the blocks left out" "$work/log.txt"; then
    echo "FAIL: the two block registers were not left out of the port reference"
    grep "port reference\|flat_timing" "$work/log.txt" | head -5
    failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
    echo "test_flat_timing: $failures failures"
    exit 1
fi
echo "test_flat_timing: pass"

#!/bin/bash
# Damaged copies of the hand-off views for scripts/check_views.py: run.sh BUILD
set -uo pipefail
cd "$(dirname "$0")/../.."
build=${1:?usage: tests/views/run.sh BUILD}
build=$(cd "$build" && pwd)
design=${DESIGN:-bts}
views=${VIEW_DIR:-$build/views}
views=$(cd "$views" && pwd)
layout=$build/${VIEW_STEP:-final}
work=$views/test
prove=${VIEWS_PROVE:-}
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

check() {
    local folder=$1 output=$2
    python3 scripts/check_views.py --views "$folder" --layout "$layout" --timing "$folder" \
        ${prove:+--prove "$prove"} > "$output" 2>&1
}

# copy NAME FILE...: a folder that links every view and timing report and holds
# copies of FILE...
copy() {
    local folder=$work/$1
    shift
    mkdir -p "$folder"
    for view in "$views"/*; do
        [ -f "$view" ] && ln -s "$view" "$folder/"
    done
    for file in "$@"; do
        rm "$folder/$file"
        cp "$views/$file" "$folder/$file"
    done
}

# judge NAME "KEY..." [cannot]: the copy must fail these keys and no other,
# each with a fault found or, given "cannot", because it could not run.
judge() {
    local name=$1 keys=$2 cannot=${3:-} output=$work/$1.out status=0 verdict=ok key
    check "$work/$name" "$output" || status=$?
    [ "$status" -ne 0 ] || verdict=wrong
    for key in $keys; do
        grep -qE "^FAIL +$key " "$output" || verdict=wrong
        if [ -n "$cannot" ] && ! grep -qE "^FAIL +$key +cannot run" "$output"; then verdict=wrong; fi
        if [ -z "$cannot" ] && grep -qE "^FAIL +$key +cannot run" "$output"; then verdict=wrong; fi
    done
    [ "$(grep -cE '^FAIL +[a-z_]+ ' "$output")" -eq "$(wc -w <<< "$keys")" ] || verdict=wrong
    if [ "$verdict" = ok ]; then
        for key in $keys; do
            echo "ok      $name: $(grep -m1 -E "^FAIL +$key " "$output" | cut -c1-200)"
        done
        passed=$((passed + 1))
    else
        echo "WRONG   $name: expected FAIL $keys and no other, got exit $status"
        sed 's/^/        /' "$output"
        failed=$((failed + 1))
    fi
}

# shift_figure LIB PIN TIMING_TYPE PS: the first rise constraint of that type
# on PIN, moved by PS
shift_figure() {
    python3 - "$@" <<'EOF'
import re, sys
path, pin, kind, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = open(path).read()
start = text.index(f'pin("{pin}")')
arc = text.index(f"timing_type : {kind};", start)
table = re.compile(r'rise_constraint\(\w+\) \{\s*values\("(-?[\d.]+)').search(text, arc)
open(path, "w").write(text[:table.start(1)] + f"{float(table.group(1)) + shift:.2f}" + text[table.end(1):])
EOF
}

# remove_arc LIB PIN TIMING_TYPE: the first arc of that type on PIN taken out
remove_arc() {
    python3 - "$@" <<'EOF'
import sys
path, pin, kind = sys.argv[1:]
text = open(path).read()
start = text.index(f'pin("{pin}")')
arc = text.index(f"timing_type : {kind};", start)
begin = text.rindex("      timing() {", start, arc)
end = text.index("\n      }\n", arc) + len("\n      }\n")
open(path, "w").write(text[:begin] + text[end:])
EOF
}

# scale_outputs LIB PINS LATE EARLY: the delay tables of the clock-to-output
# arcs of every pin that matches PINS multiplied by LATE, or by EARLY for the
# early arcs (those with an sdf_cond). A factor may be given as 1/X.
scale_outputs() {
    python3 - "$@" <<'EOF'
import re, sys
path, pins = sys.argv[1], re.compile(sys.argv[2])
late, early = (1 / float(text[2:]) if text.startswith("1/") else float(text) for text in sys.argv[3:5])
lines = open(path).read().split("\n")
pin = factor = None
scaling = False
tables = 0
for number, line in enumerate(lines):
    if match := re.match(r'\s*pin\("(.+)"\)', line):
        pin = match.group(1)
    elif re.match(r"\s*timing\(\) \{", line):
        factor = None
    elif re.match(r"\s*timing_type : (rising|falling)_edge;", line) and pins.fullmatch(pin or ""):
        factor = late
    elif factor and line.strip().startswith("sdf_cond"):
        factor = early
    elif factor and re.match(r"\s*cell_(rise|fall)\(", line):
        scaling = True
    if scaling and (match := re.match(r'(\s*(?:values\()?)"([^"]*)"(.*)$', line)):
        figures = ",".join(f"{float(value) * factor:.2f}" for value in match.group(2).split(","))
        lines[number] = f'{match.group(1)}"{figures}"{match.group(3)}'
        if ")" in match.group(3):
            scaling = False
            tables += 1
if not tables:
    sys.exit(f"no clock-to-output arc of {sys.argv[2]} in {path}")
open(path, "w").write("\n".join(lines))
EOF
}

# The views as built must pass every check, or a damaged copy shows nothing.
if check "$views" "$work/views.out"; then
    echo "ok      views as built: $(tail -n 1 "$work/views.out")"
    passed=$((passed + 1))
else
    echo "WRONG   views as built fail"
    sed 's/^/        /' "$work/views.out"
    echo "views_test: the views as built do not pass"
    exit 1
fi

# GDS cut short
copy gds_cut
head -c 1000000 "$views/$design.gds" > "$work/gds_cut/$design.gds.new"
rm "$work/gds_cut/$design.gds"
mv "$work/gds_cut/$design.gds.new" "$work/gds_cut/$design.gds"
judge gds_cut gds

# LEF: outline, a pin moved to the north edge, an open layer
copy lef_size "$design.lef"
sed -i 's/^\(  SIZE [0-9.]*\) BY /\1 BY 1/' "$work/lef_size/$design.lef"
judge lef_size lef_size

copy lef_pin_moved "$design.lef"
python3 - "$work/lef_pin_moved/$design.lef" <<'EOF'
import re, sys
path = sys.argv[1]
text = open(path).read()
size = re.search(r"SIZE \S+ BY (\S+) ;", text).group(1)
pin = re.search(r"(  PIN asm_in_data\[0\]\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)", text, re.S)
height = float(pin.group(5)) - float(pin.group(3))
moved = f"{pin.group(1)}{pin.group(2)} {float(size) - height:g} {pin.group(4)} {size}"
open(path, "w").write(text[:pin.start()] + moved + text[pin.end():])
EOF
judge lef_pin_moved lef_pins

copy lef_layer_open "$design.lef"
sed -i '/^  OBS/,/^  END/{/LAYER M3 ;/{n;d}}' "$work/lef_layer_open/$design.lef"
judge lef_layer_open lef_obstructions

# netlist: one AND2 becomes an OR2
copy netlist_cell "$design.v"
sed -i '0,/ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' "$work/netlist_cell/$design.v"
judge netlist_cell netlist

# SPEF: the first net loses its D_NET
copy spef_net_dropped
awk 'skip && /^\*END/ { skip = 0; dropped = 1; next } skip { next }
     !dropped && /^\*D_NET / { skip = 1; next } { print }' "$views/$design.spef" > "$work/spef_net_dropped/$design.spef.new"
rm "$work/spef_net_dropped/$design.spef"
mv "$work/spef_net_dropped/$design.spef.new" "$work/spef_net_dropped/$design.spef"
judge spef_net_dropped spef

# Liberty: a hold arc removed, figures moved either way, a view missing
copy liberty_arc_removed "${design}_func_typical.lib"
remove_arc "$work/liberty_arc_removed/${design}_func_typical.lib" asm_in_valid hold_rising
judge liberty_arc_removed "liberty_func_typical_arcs liberty_func_typical_timing"

# An optimistic figure fails at the tolerance, a pessimistic one only past
# the further allowance.
copy liberty_setup_early "${design}_func_fast.lib"
shift_figure "$work/liberty_setup_early/${design}_func_fast.lib" asm_in_valid setup_rising -10
judge liberty_setup_early liberty_func_fast_timing

copy liberty_hold_late "${design}_func_slow.lib"
shift_figure "$work/liberty_hold_late/${design}_func_slow.lib" asm_in_valid hold_rising 30
judge liberty_hold_late liberty_func_slow_timing

copy liberty_missing
rm "$work/liberty_missing/${design}_func_typical.lib"
judge liberty_missing "liberty_func_typical_arcs liberty_func_typical_timing" cannot

# shift views: a scan arc removed or moved, a view missing, the report of the
# other mode
copy scan_arc_removed "${design}_shift_slow.lib"
remove_arc "$work/scan_arc_removed/${design}_shift_slow.lib" "scan_in[0]" setup_rising
judge scan_arc_removed "liberty_shift_slow_arcs liberty_shift_slow_timing"

copy scan_setup_early "${design}_shift_fast.lib"
shift_figure "$work/scan_setup_early/${design}_shift_fast.lib" "scan_in[19]" setup_rising -10
judge scan_setup_early liberty_shift_fast_timing

copy scan_out_early "${design}_shift_typical.lib"
scale_outputs "$work/scan_out_early/${design}_shift_typical.lib" 'scan_out\[0\]' 0.95 1
judge scan_out_early liberty_shift_typical_timing

copy shift_missing
rm "$work/shift_missing/${design}_shift_typical.lib"
judge shift_missing "liberty_shift_typical_arcs liberty_shift_typical_timing" cannot

copy shift_report_swapped timing_shift_slow.rpt
cp "$views/timing_func_slow.rpt" "$work/shift_report_swapped/timing_shift_slow.rpt"
judge shift_report_swapped liberty_shift_slow_timing cannot

# clock-to-output arcs as the writer leaves them, without the derate
copy func_underated "${design}_func_slow.lib"
scale_outputs "$work/func_underated/${design}_func_slow.lib" '.*' 1/1.05 1/0.95
judge func_underated liberty_func_slow_timing

copy scan_underated "${design}_shift_fast.lib"
scale_outputs "$work/scan_underated/${design}_shift_fast.lib" 'scan_out\[\d+\]' 1/1.05 1/0.95
judge scan_underated liberty_shift_fast_timing

# SDC: one line of the shift mode changed, at the typical corner
copy sdc_line "${design}_shift_typical.sdc"
sed -i 's/-period 10000 \[get_ports {core_clk}\]/-period 9000 [get_ports {core_clk}]/' \
    "$work/sdc_line/${design}_shift_typical.sdc"
judge sdc_line sdc_shift_typical

# SDC: the sign-off helper sourced again (fast), the setup budget of the command
# and status inputs dropped (typical), the hold exception from core_clk to
# fab_clk dropped (slow)
copy sdc_source "${design}_func_fast.sdc"
sed -i '0,/^create_clock/s//source \/opt\/signoff\/sdc.tcl\n&/' "$work/sdc_source/${design}_func_fast.sdc"
judge sdc_source sdc_func_fast

copy sdc_budget "${design}_func_typical.sdc"
sed -i '/^set_input_delay -clock fab_clk .* -max 400 /d' "$work/sdc_budget/${design}_func_typical.sdc"
judge sdc_budget sdc_func_typical

copy sdc_exception "${design}_shift_slow.sdc"
sed -i '/^set_false_path -hold -from \[get_clocks {core_clk}\] -to \[get_clocks {fab_clk}\]$/d' \
    "$work/sdc_exception/${design}_shift_slow.sdc"
judge sdc_exception sdc_shift_slow

# SDC: sign-off's report of the typical corner in place of the fast one
copy sdc_report_swapped sdc_func_fast_signoff.rpt
cp "$views/sdc_func_typical_signoff.rpt" "$work/sdc_report_swapped/sdc_func_fast_signoff.rpt"
judge sdc_report_swapped sdc_func_fast cannot

echo "views_test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

VIEWS="${VIEWS:-build/flow/views/base}"
FINAL="${FINAL:-build/flow/results/asap7/ifg/base/8_hold}"
SPEF_DIR="${SPEF_DIR:-build/flow/base-final-parasitics/parasitics}"
SIGNOFF_1062MHZ="${SIGNOFF_1062MHZ:-build/flow/signoff-whole}"
SIGNOFF_1250MHZ="${SIGNOFF_1250MHZ:-build/flow/signoff-1250mhz}"
OUT="${SELFTEST_OUT:-build/checks/views_selftest}"
PYTHON="${PYTHON_EXE:-python3}"
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"

rm -rf "$OUT"
mkdir -p "$OUT"
caught=0
cases=0

# VERDICT
# A case counts only when the check exits non-zero and prints its own miss line, because a crash
# or a missing file also exits non-zero. Where the pattern has several lines, each must match.
expect() {
    local name=$1 damage=$2 pattern=$3
    shift 3
    local status=0 line="" each found
    cases=$((cases + 1))
    "$@" > "$OUT/$name.log" 2>&1 || status=$?
    while IFS= read -r each; do
        found=$(grep -E -m1 "$each" "$OUT/$name.log" || true)
        if [ -z "$found" ]; then
            line=""
            break
        fi
        line=${line:-$found}
    done <<< "$pattern"
    if [ "$status" != 0 ] && [ -n "$line" ]; then
        echo "SELFTEST $name: fails on $damage as expected: $line"
        caught=$((caught + 1))
    elif [ "$status" = 0 ]; then
        echo "SELFTEST $name: MISSED, the check passed on $damage, log in $OUT/$name.log"
    else
        echo "SELFTEST $name: MISSED, exit status $status without the miss line on $damage, log in $OUT/$name.log"
    fi
}

# Copies the good views to a folder of their own, where one of them is then damaged.
views_copy() {
    mkdir -p "$OUT/$1"
    cp "$VIEWS"/ifg.lef "$VIEWS"/ifg_SS.lib "$VIEWS"/ifg.v "$VIEWS"/ifg_scan_chains.txt "$OUT/$1/"
    echo "$OUT/$1"
}

liberty() {
    env CORNER=slow VIEWS="$1" NETLIST="$FINAL.v" SPEF_DIR="$SPEF_DIR" \
        sta -no_init -no_splash -threads 4 -exit signoff/checks/views_liberty.tcl
}
lef() {
    "$PYTHON" signoff/checks/views_lef.py "$1/ifg.lef" "$FINAL.def" flow/ifg.pins
}
netlist() {
    env ODB="$FINAL.odb" NETLIST="$1/ifg.v" CHAINS="$1/ifg_scan_chains.txt" \
        openroad -exit -no_init -threads 4 signoff/checks/views_netlist.tcl
}

# LIBERTY
# The setup arc of det_ready for a rising input is moved 30 ps later.
views=$(views_copy liberty-arc)
perl -0777 -i -pe 's/(pin\("det_ready"\)(?:(?!pin\().)*?timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-\d.]+)/$1 . sprintf("%.5f", $2 + 30)/se or die "no setup arc of det_ready\n"' \
    "$views/ifg_SS.lib"
expect liberty-arc "the setup arc of det_ready 30 ps later" '^LIBERTY FAIL at slow: det_ setup, .* worst \+(29|30)\.[0-9]+ ps \(det_ready setup_rising rise\)' liberty "$views"

# The setup arc of rst_n and the rising output of scan_out[0] 30 ps later.
views=$(views_copy liberty-reset)
perl -0777 -i -pe 's/(pin\("rst_n"\)(?:(?!pin\().)*?timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-\d.]+)/$1 . sprintf("%.5f", $2 + 30)/se or die "no setup arc of rst_n\n"' \
    "$views/ifg_SS.lib"
expect liberty-reset "the setup arc of rst_n 30 ps later" '^LIBERTY FAIL at slow: resets setup, .* worst \+(29|30)\.[0-9]+ ps \(rst_n setup_rising rise\)' liberty "$views"

views=$(views_copy liberty-scan)
perl -0777 -i -pe 's/(pin\("scan_out\[0\]"\)(?:(?!pin\().)*?cell_rise\(template_1\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]+)/$1 . join(",", map { sprintf("%.5f", $_ + 30) } split(",", $2))/se or die "no rising output of scan_out[0]\n"' \
    "$views/ifg_SS.lib"
expect liberty-scan "the rising output of scan_out[0] 30 ps later" '^LIBERTY FAIL at slow: scan_ clock-to-output, .* worst \+(29|30)\.[0-9]+ ps \(scan_out\[0\] rising_edge rise\)' liberty "$views"

# The clock-to-output table of det_data[0] derated once more by 5%.
views=$(views_copy liberty-output-derate)
perl -0777 -i -pe 's/(pin\("det_data\[0\]"\)(?:(?!pin\().)*?cell_rise\(template_1\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]+)/$1 . join(",", map { sprintf("%.5f", $_ * 1.05) } split(",", $2))/se or die "no rising output of det_data[0]\n"' \
    "$views/ifg_SS.lib"
expect liberty-output-derate "det_data[0] derated twice" '^LIBERTY FAIL at slow: det_ clock-to-output, .* worst \+[1-9][0-9]\.[0-9]+ ps \(det_data\[0\] rising_edge rise\)' liberty "$views"

# A setup arc on scan_en, which is held at 0 in func.
views=$(views_copy liberty-scan-en)
perl -0777 -i -pe 's/(pin\("scan_en"\) \{\n\s*direction : input;\n\s*capacitance : [\d.]+;\n)/$1      timing() {\n        related_pin : "clk";\n        timing_type : setup_rising;\n        rise_constraint(scalar) {\n          values("0.00000");\n        }\n      }\n/ or die "no scan_en pin\n"' \
    "$views/ifg_SS.lib"
expect liberty-scan-en "a setup arc on scan_en" '^LIBERTY FAIL at slow: scan_en setup, .* no flat path for 1 model arcs \(scan_en setup_rising rise' liberty "$views"

# axil_clk: its rising output 5 ps later, and a falling output after a rising clk edge, which
# write_timing_model writes for a port on the clock network and no path has.
views=$(views_copy liberty-forwarded)
perl -0777 -i -pe 's/(pin\("axil_clk"\)(?:(?!pin\().)*?timing_type : rising_edge;\s*cell_rise\(template_1\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]+)/$1 . join(",", map { sprintf("%.5f", $_ + 5) } split(",", $2))/se or die "no rising output of axil_clk\n"' \
    "$views/ifg_SS.lib"
expect liberty-forwarded "the rising output of axil_clk 5 ps later" '^LIBERTY FAIL at slow: axil_clk from clk, rise early [0-9.]+ late [0-9.]+ ps flat, [0-9.]+ ps in the model' liberty "$views"

views=$(views_copy liberty-clock-edge)
perl -0777 -i -pe 'my ($index) = /lu_table_template\(template_1\) \{\s*variable_1 : \w+;\s*index_1\("([^"]+)"\)/ or die "no template\n"; my $values = join(",", ("-80.00000") x scalar(split(/,/, $index))); s/(pin\("axil_clk"\)(?:(?!pin\().)*?timing_type : rising_edge;\n)/$1        cell_fall(template_1) {\n          index_1("$index");\n          values("$values");\n        }\n/s or die "no rising_edge arc of axil_clk\n"' \
    "$views/ifg_SS.lib"
expect liberty-clock-edge "a falling axil_clk after a rising clk edge" '^LIBERTY FAIL at slow: axil_clk clock-to-output, .* no flat path for 1 model arcs \(axil_clk rising_edge fall' liberty "$views"

views=$(views_copy liberty-line)
sed -i 's/^  cell ("ifg") {$/&\n    area = 1 ;/' "$views/ifg_SS.lib"
expect liberty-line "a line in a form that Liberty does not have" '^LIBERTY FAIL at slow: .* unparsed line' liberty "$views"

views=$(views_copy liberty-file)
rm "$views/ifg_SS.lib"
expect liberty-file "a missing model" '^LIBERTY FAIL at slow: cannot read' liberty "$views"

# LEF
# det_valid goes from M4 to M6, and s_axis_tvalid from the west edge to the east edge.
views=$(views_copy lef-layer)
perl -0777 -i -pe 's/(PIN det_valid\n(?:(?!END det_valid).)*?LAYER )M4/${1}M6/s or die "no det_valid on M4\n"' "$views/ifg.lef"
expect lef-layer "det_valid on M6" '^LEF FAIL: 1 signal pins differ from the DEF' lef "$views"

views=$(views_copy lef-edge)
WIDTH=$(sed -n 's/^ *SIZE \([0-9.]*\) BY .*/\1/p' "$views/ifg.lef") perl -0777 -i -pe \
    's/(PIN s_axis_tvalid\n(?:(?!END s_axis_tvalid).)*?RECT +)0 ([\d.]+) [\d.]+ ([\d.]+) ;/sprintf("%s%.3f %s %s %s ;", $1, $ENV{WIDTH} - 0.24, $2, $ENV{WIDTH}, $3)/se or die "no s_axis_tvalid on the west edge\n"' \
    "$views/ifg.lef"
expect lef-edge "s_axis_tvalid on the east edge" '^LEF FAIL: west edge, .* off this edge' lef "$views"

views=$(views_copy lef-line)
sed -i 's/^  OBS$/&\n    SPACING 0.1 ;/' "$views/ifg.lef"
expect lef-line "a statement that the check does not read" '^LEF FAIL: .* unparsed line' lef "$views"

views=$(views_copy lef-file)
rm "$views/ifg.lef"
expect lef-file "a missing abstract" '^LEF FAIL: cannot read' lef "$views"

# NETLIST
# One cell renamed to a master that no library holds, and two scan flops of one master swapped by
# name, which keeps every chain's length and inversion.
views=$(views_copy netlist-cell)
perl -i -pe 's/^(\s*)BUFx2_ASAP7_75t_L /$1BUFx2_ASAP7_75t_Q / and $done++ if !$done' "$views/ifg.v"
expect netlist-cell "a BUFx2_ASAP7_75t_L renamed BUFx2_ASAP7_75t_Q" '^NETLIST FAIL: .* 1 cells without a Liberty view \(.*BUFx2_ASAP7_75t_Q\)' netlist "$views"

views=$(views_copy netlist-chain)
read -r first second < <(perl -ne 'print "$1 " if /^\s*SDFHx1_ASAP7_75t_L (\S+)\s*\(/ && $count++ < 2; END { print "\n" }' "$views/ifg.v")
FIRST="$first" SECOND="$second" perl -i -pe \
    's/^(\s*SDFHx1_ASAP7_75t_L )\Q$ENV{FIRST}\E(\s*\()/$1$ENV{SECOND}$2/ or s/^(\s*SDFHx1_ASAP7_75t_L )\Q$ENV{SECOND}\E(\s*\()/$1$ENV{FIRST}$2/' \
    "$views/ifg.v"
expect netlist-chain "$first and $second swapped" '^NETLIST FAIL: chain [0-7]: .* where the layout has' netlist "$views"

views=$(views_copy netlist-file)
sed -i '3s/.*/3 many 1/' "$views/ifg_scan_chains.txt"
expect netlist-file "a chain file line that is not a chain" '^NETLIST FAIL: .* unparsed line' netlist "$views"

# HAND-OFF SDC
# Each grade's func constraints with the spectrum input's hold budget 20 ps lower, and the two grades'
# func constraints swapped.
handoff() {
    HANDOFF_OUT="$OUT/$1" signoff/checks/handoff_sdc.sh "$VIEWS" 1062mhz="$SIGNOFF_1062MHZ" 1250mhz="$SIGNOFF_1250MHZ" \
        --damage "${1#handoff-}"
}
expect handoff-hold "a spectrum hold budget of -20 ps at both grades" \
    $'^HANDOFF SDC FAIL 1062mhz func FF hold: .* difference -\n^HANDOFF SDC FAIL 1250mhz func FF hold: .* difference -' handoff handoff-hold
expect handoff-grade "the two grades' func constraints swapped" \
    $'^HANDOFF SDC FAIL 1062mhz clk period: 800(\\.0+)? ps in ifg_func_1062mhz\\.sdc\n^HANDOFF SDC FAIL 1250mhz clk period: 941(\\.0+)? ps in ifg_func_1250mhz\\.sdc' \
    handoff handoff-grade

echo "$caught of $cases cases fail as expected"
[ "$caught" = "$cases" ]

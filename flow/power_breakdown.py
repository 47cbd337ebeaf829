#!/usr/bin/env python3
import argparse
import json
import re
import statistics
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

CLOCK_NAME = re.compile(r"^(clock_|clkbuf_|clknet_)")
REGISTER_CELL = re.compile(r"^(SDFH|DFF)")
SIGNOFF_FIGURES = ["clock", "sequential", "combinational", "macro", "internal", "switching", "leakage"]

# Enables read from the RTL. A group whose enable is exactly one register gets that register's duty
# (from its QN pin, so high share = 1 - QN duty). The rest are bounded from their own Q toggles.
REGISTER_ENABLES = {
    "u_chirp_detector/best_end": "u_chirp_detector/choice_valid",
    "u_chirp_detector/best_start": "u_chirp_detector/choice_valid",
    "u_chirp_detector/best_width": "u_chirp_detector/choice_valid",
    # chirp_valid is loaded with choice_valid & choice_last, the enable of chirp_start and chirp_end
    "u_chirp_detector/chirp_end": "u_chirp_detector/chirp_valid",
    "u_chirp_detector/chirp_start": "u_chirp_detector/chirp_valid",
    "u_chirp_detector/center_bits": "u_chirp_detector/hot_valid",
    "u_chirp_detector/center_number": "u_chirp_detector/hot_valid",
    "u_chirp_detector/tail_bits": "u_chirp_detector/hot_valid",
    "u_chirp_detector/open_start": "u_chirp_detector/segment_valid",
    "u_chirp_detector/subband_plateau": "u_chirp_detector/plateau_valid",
    "u_noise_floor/candidate_floor": "u_noise_floor/stage3_valid",
    "u_noise_floor/candidate_mean": "u_noise_floor/stage3_valid",
    "u_noise_floor/candidate_step": "u_noise_floor/stage3_valid",
    "u_noise_floor/limit_high": "u_noise_floor/stage2_valid",
    "u_noise_floor/limit_high_carried": "u_noise_floor/stage2_valid",
    "u_noise_floor/limit_low": "u_noise_floor/stage2_valid",
    "u_noise_floor/stage3_floor": "u_noise_floor/stage2_valid",
    "u_noise_floor/stage3_sum": "u_noise_floor/stage2_valid",
    "u_noise_floor/staging_floor": "u_noise_floor/candidate_valid",
    "u_stream_in/sweep_address": "u_stream_in/sweep_active",
    "u_track_update/stage1_plateau_band": "u_chirp_detector/chirp_valid",
    "u_track_update/stage1_residual_hi": "u_chirp_detector/chirp_valid",
    "u_track_update/stage1_residual_lo": "u_chirp_detector/chirp_valid",
    "u_track_update/stage2_hi_fit": "u_track_update/stage1_valid",
    "u_track_update/stage2_lo_fit": "u_track_update/stage1_valid",
    "u_track_update/stage2_plateau_band": "u_track_update/stage1_valid",
    "u_track_update/stage2_residual_sum": "u_track_update/stage1_valid",
}

# Compound enables: the listed registers' duties add up to a bound above the enable's share
ENABLE_BOUNDS = {
    "u_noise_floor/seeded": ["u_noise_floor/update_active"],
    "u_pair_select/pair_up": ["u_pair_select/picking"],
    "u_pair_select/pair_down": ["u_pair_select/picking"],
    "u_detection_out/read_select": ["u_detection_out/fill"],
}

# Existing gates whose power stands for a new gate
SMALL_GATE = "u_noise_floor/g_stage[0].u_gate/u_icg"
LARGE_GATE = "u_spectrum_buffer/u_context0_gate/u_icg"
LARGE_GATE_BITS = 64
FEW_LOADS = 0.25


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read_figures(path):
    figures = json.loads(path.read_text())["figures"]
    wanted = ["power_mw"] + [f"{name}_power_mw" for name in SIGNOFF_FIGURES] + ["workload_ns"]
    missing = [key for key in wanted if key not in figures]
    if missing:
        fail(f"{path}: no figure {', '.join(missing)}")
    return {key: float(figures[key]) for key in wanted}


def read_instances(path):
    rows = {}
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                rows[fields[0]] = (fields[1], *map(float, fields[2:]))
            except ValueError:
                fail(f"{path}:{number}: unparsed power {fields[2:]}")
    return rows


def read_activity(path):
    setting = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    trailer = [
        "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
        "[get_ports *] sta::set_power_input_port_activity] {",
        "    foreach object $objects {",
        "        set name [string map {\\\\ {} / .} [get_full_name $object]]",
        "        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
        "    }",
        "}",
    ]
    activity = {}
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines, 1):
        match = setting.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        elif number > len(lines) - len(trailer) and line == trailer[number - len(lines) + len(trailer) - 1]:
            continue
        else:
            fail(f"{path}:{number}: unparsed line {line[:80]!r}")
    return activity


def read_netlist(path):
    text = path.read_text()
    body = text[text.index(");") + 2:text.rindex("endmodule")]
    statement = re.compile(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
    pin_start = re.compile(r"(?:^|[\s,])\.\w+\(")
    instances = {}
    for text_part in body.split(";"):
        text_part = text_part.strip()
        if not text_part or text_part.split()[0] in ("wire", "input", "output"):
            continue
        match = statement.match(text_part)
        if not match:
            fail(f"{path}: unparsed statement {text_part[:80]!r}")
        cell, name, pins = match.groups()
        connections = {pin: net.strip().lstrip("\\") for pin, net in connection.findall(pins)}
        if len(pin_start.findall(pins)) != len(connections):
            fail(f"{path}: unparsed connections of {name}")
        instances[name.lstrip("\\")] = (cell, connections)
    return instances


def read_clock_energy(paths):
    energies = {}
    for path in paths:
        text = path.read_text()
        cell = re.search(r"^cell\((\w+)\)", text, re.M)
        pin = re.search(r"pin\(clk\)\s*\{(.*?)\n    \}", text, re.S)
        if not cell or not pin:
            fail(f"{path}: no cell or clk pin")
        values = {}
        for edge in ("rise", "fall"):
            table = re.search(rf"{edge}_power\(\w+\)\s*\{{.*?values \(\"([^\"]+)\"\)", pin.group(1), re.S)
            if not table:
                fail(f"{path}: no {edge}_power on clk")
            values[edge] = [float(value) for value in table.group(1).split(",")]
        units = re.search(r'voltage_unit : "1V";.*capacitive_load_unit \(1,pf\);', text, re.S)
        if not units:
            fail(f"{path}: energy units are not V and pF")
        energies[cell.group(1)] = values
    return energies


def pin_activity(activity, instance, pin):
    key = f"{instance.replace('/', '.')}.{pin}"
    if key not in activity:
        fail(f"no activity for {key}")
    return activity[key]


def table(title, header, rows):
    print(f"\n{title}")
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).rjust(width) if column else str(cell).ljust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))))


def mw(watts):
    return f"{watts * 1e3:.3f}"


def uw(watts):
    return f"{watts * 1e6:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off output folder of the release")
    parser.add_argument("--netlist", type=Path, required=True, help="routed netlist of the release")
    parser.add_argument("--limits", type=Path, required=True, help="signoff/ifg.limits.toml")
    parser.add_argument("--target-mw", type=float, default=42.0)
    arguments = parser.parse_args()

    figures = read_figures(arguments.signoff / "report.json")
    rows = read_instances(arguments.signoff / "power" / "instances.tsv")
    activity = read_activity(arguments.signoff / "activity" / "activity.tcl")
    instances = read_netlist(arguments.netlist)
    energies = read_clock_energy(sorted((arguments.signoff / "power").glob("macro*.lib")))
    fixed = tomllib.loads(arguments.limits.read_text())["power"]["macro_mw"]
    frequency = activity["clk"][0] / 2
    missing = [name for name, (cell, _) in instances.items() if name not in rows]
    if missing:
        fail(f"{len(missing)} netlist instances not in the power table, first {missing[0]}")

    # SIGN-OFF FIGURES
    table_total = sum(row[4] for row in rows.values())
    fixed_total = sum(fixed[row[0]] for row in rows.values() if row[0] in fixed) * 1e-3
    lines = [[f"{name}_power_mw", f"{figures[f'{name}_power_mw']:.3f}"] for name in SIGNOFF_FIGURES]
    lines.append(["power_mw", f"{figures['power_mw']:.3f}"])
    lines.append(["instance table sum + fixed macro power", f"{(table_total + fixed_total) * 1e3:.3f}"])
    table("Sign-off figures (mW)", ["figure", "mW"], lines)
    if abs(table_total + fixed_total - figures["power_mw"] * 1e-3) > 1e-6:
        fail("instance table and fixed macro power do not add up to power_mw")

    # BY UNIT
    units = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, total) in rows.items():
        unit = name.split("/")[0] if "/" in name else "top level (clock tree, buffers, fill)"
        for index, value in enumerate((1, internal, switching, leakage, total)):
            units[unit][index] += value
    lines = [[unit, count, mw(internal), mw(switching), mw(leakage), mw(total)]
             for unit, (count, internal, switching, leakage, total)
             in sorted(units.items(), key=lambda item: -item[1][4])]
    table("Instance table by unit (mW)", ["unit", "cells", "internal", "switching", "leakage", "total"], lines)

    # CLOCK NETWORK
    drivers = {}
    loads = Counter()
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            if pin in ("Y", "GCLK", "QN") or cell.startswith("fakeram") and pin == "rd_out":
                drivers[net] = name
            else:
                loads[net] += 1

    def clock_source(net):
        path = []
        while net in drivers:
            name = drivers[net]
            cell = instances[name][0]
            if cell.startswith("ICG"):
                return name, path
            if not cell.startswith(("BUF", "INV")):
                fail(f"clock net {net} driven by {cell} {name}")
            path.append(name)
            net = instances[name][1]["A"]
        if net != "clk":
            fail(f"clock path ends at {net}")
        return None, path

    tree = {name: row for name, row in rows.items() if CLOCK_NAME.match(name)}
    gates = {name: row for name, row in rows.items() if row[0].startswith("ICG")}
    lines = []
    for label, group in (("clock tree buffers", tree), ("clock gates (ICG)", gates)):
        lines.append([label, len(group), mw(sum(row[1] for row in group.values())),
                      mw(sum(row[2] for row in group.values())), mw(sum(row[4] for row in group.values()))])
    table("Clock network (mW)", ["group", "cells", "internal", "switching", "total"], lines)

    # REGISTERS BY UNIT
    registers = {name: row for name, row in rows.items() if REGISTER_CELL.match(row[0])}
    by_unit = defaultdict(lambda: [0, 0.0, 0.0])
    for name, row in registers.items():
        unit = by_unit[name.split("/")[0]]
        unit[0] += 1
        unit[1] += row[1]
        unit[2] += row[4]
    lines = [[unit, count, mw(internal), mw(total)] for unit, (count, internal, total)
             in sorted(by_unit.items(), key=lambda item: -item[1][2])]
    lines.append(["all", len(registers), mw(sum(row[1] for row in registers.values())),
                  mw(sum(row[4] for row in registers.values()))])
    table("Registers (SDFH*/DFF*) by unit (mW)", ["unit", "bits", "internal", "total"], lines)

    # SRAMS
    small_gate = rows[SMALL_GATE][4]
    large_gate = rows[LARGE_GATE][4]
    lines = []
    energy_lines = []
    sram_saving = 0.0
    for name, (cell, connections) in sorted(instances.items()):
        if not cell.startswith("fakeram"):
            continue
        _, internal, switching, leakage, total = rows[name]
        rate, selected = pin_activity(activity, name, "ce_in")
        write = pin_activity(activity, name, "we_in")[1]
        cycles = figures["workload_ns"] * 1e-9 * frequency
        high = selected * cycles
        if rate * figures["workload_ns"] * 1e-9 / 2 > min(high, cycles - high) + 1:
            fail(f"{name}: ce_in toggles more often than its duty allows")
        gate, path = clock_source(connections["clk"])
        if gate or not path[0].startswith("clock_sram"):
            fail(f"{name}: clock pin not on its own SRAM buffer")
        buffer_power = rows[path[0]][4]
        saving = (internal + buffer_power) * (1 - selected) - small_gate
        sram_saving += saving
        edges = energies[cell]
        energy_lines.append([name, cell, "/".join(f"{value:g}" for value in edges["rise"]),
                             "/".join(f"{value:g}" for value in edges["fall"])])
        lines.append([name, cell, mw(internal), mw(switching), mw(total), f"{fixed[cell]:.1f}",
                      f"{selected:.4f}", f"{write:.4f}", f"{rate * figures['workload_ns'] * 1e-9:.0f}",
                      f"{path[0]} {uw(buffer_power)}", mw(saving)])
    table("SRAM macros (mW; buffer uW)", ["macro", "cell", "internal", "switching", "table total", "fixed",
                                          "ce duty", "we duty", "ce toggles", "clock buffer", "saving"], lines)
    table("SRAM clock pin energy (pJ per edge, at the two slews)", ["macro", "cell", "rise", "fall"],
          energy_lines)
    print(f"SRAM clock gating saving {mw(sram_saving)} mW with one {rows[SMALL_GATE][0]} "
          f"({uw(small_gate)} uW) a macro")

    # REGISTER GROUPS
    name_pattern = re.compile(r"^(.*?)(\[\d+\])*\$_(\w+)_$|^(.*?)_reg")
    quiet = [row[1] for name, row in registers.items()
             if pin_activity(activity, name, "CLK")[0] >= activity["clk"][0] * 0.999
             and pin_activity(activity, name, "QN")[0] == 0 and pin_activity(activity, name, "D")[0] == 0]
    if len(quiet) < 100:
        fail("too few quiet registers to measure clock pin power")
    clock_pin = statistics.median(quiet)
    print(f"\nClock pin internal power of one register {clock_pin * 1e6:.3f} uW "
          f"(median of {len(quiet)} registers with D and Q still)")

    def high_share(register, single=False):
        flops = [name for name in registers if re.match(re.escape(register) + r"(\[\d+\])?\$", name)]
        if not flops or single and len(flops) != 1:
            fail(f"enable register {register}: {len(flops)} registers")
        return sum(1 - pin_activity(activity, name, "QN")[1] for name in flops)

    groups = defaultdict(list)
    behind_gates = 0
    for name, row in registers.items():
        match = name_pattern.match(name)
        if not match:
            fail(f"register name not parsed: {name}")
        gate, path = clock_source(instances[name][1]["CLK"])
        if gate:
            behind_gates += 1
            continue
        leaf = path[0]
        groups[match.group(1) or match.group(4)].append((name, match.group(3) or "", leaf))
    print(f"Registers behind a clock gate {behind_gates}, on the register tree "
          f"{sum(len(bits) for bits in groups.values())}")

    lines = []
    planned = []
    frequent = []
    every_cycle = [0, 0.0]
    for group, bits in sorted(groups.items()):
        if len(bits) < 8:
            continue
        kinds = {kind for _, kind, _ in bits}
        power = sum(rows[name][4] for name, _, _ in bits)
        leaf_share = sum(rows[leaf][4] / loads[instances[leaf][1]["Y"]] for _, _, leaf in bits)
        enable = REGISTER_ENABLES.get(group)
        if group.endswith("/read_data"):
            enable = group.replace("/read_data", "/read_pending")
        upper = None
        if not any(kind.startswith(("DFFE", "SDFFE", "SDFFCE")) for kind in kinds):
            share, method = 1.0, "no enable"
        elif enable:
            share, method = high_share(enable, True), f"enable {enable.split('/')[-1]}"
        else:
            toggles = max(pin_activity(activity, name, "QN")[0] for name, _, _ in bits)
            share, method = toggles / activity["clk"][0] * 2, "Q toggles, at least"
            if group in ENABLE_BOUNDS:
                upper = min(1.0, sum(high_share(register) for register in ENABLE_BOUNDS[group]))
                method += f", at most {upper:.4f} ({' + '.join(r.split('/')[-1] for r in ENABLE_BOUNDS[group])})"
                share = upper
            else:
                method += ", no bound above"
        gate_power = large_gate if len(bits) >= LARGE_GATE_BITS else small_gate
        saving = (len(bits) * clock_pin + leaf_share) * (1 - share) - gate_power
        lines.append([group, len(bits), uw(power), f"{share:.4f}", method, uw(saving)])
        if method == "no enable":
            every_cycle[0] += len(bits)
            every_cycle[1] += len(bits) * clock_pin + leaf_share
        elif share >= FEW_LOADS and saving > 0:
            frequent.append((group, share, saving))
        if share < FEW_LOADS and saving > 0 and (enable or upper is not None):
            planned.append((group, saving))
    table("Register groups of 8 or more bits on the register tree (uW)",
          ["group", "bits", "table power", "load share", "from", "gating saving"], lines)
    register_saving = sum(saving for _, saving in planned)
    print(f"Groups loading in under {FEW_LOADS:.0%} of cycles: {len(planned)}, "
          f"saving {mw(register_saving)} mW")
    for group, share, saving in frequent:
        if saving < 50e-6:
            continue
        print(f"Loads in {share:.1%} of cycles, saving {uw(saving)} uW: {group}")
    print(f"Groups of 8 or more bits with no enable: {every_cycle[0]} bits, clock pin and leaf share "
          f"{mw(every_cycle[1])} mW")
    pipeline_valid = high_share("u_peak_mask/flag_valid", True)
    print(f"Pipeline valid (flag_valid) high in {pipeline_valid:.1%} of cycles, so gating those on their "
          f"valid saves at most {mw(every_cycle[1] * (1 - pipeline_valid))} mW")

    # OTHER REDUCIBLE POWER
    spectrum = [(group, saving) for group, share, saving in frequent if group.startswith("u_spectrum_buffer/")]
    spectrum_saving = sum(saving for _, saving in spectrum)
    print(f"(c) spectrum bank read_data gating: {len(spectrum)} groups, saving {mw(spectrum_saving)} mW")

    # EXPECTED TOTAL
    before = figures["power_mw"]
    after = before - (sram_saving + register_saving + spectrum_saving) * 1e3
    table("Expected release 1.2 power at TT on the workload (mW)", ["item", "mW"], [
        ["release 1.1 sign-off", f"{before:.3f}"],
        ["(a) SRAM clock gating", f"-{mw(sram_saving)}"],
        ["(b) register groups under a quarter", f"-{mw(register_saving)}"],
        ["(c) spectrum bank read_data", f"-{mw(spectrum_saving)}"],
        ["expected", f"{after:.3f}"],
        ["target", f"{arguments.target_mw:.3f}"],
    ])


if __name__ == "__main__":
    main()

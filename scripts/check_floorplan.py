#!/usr/bin/env python3
"""Hold a placed psoct_engine DEF and the flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan  # noqa: E402

# starting utilization by layout: release 2.2's outline was sized at 46%; the compact derivative's is
# the largest die within its goals, which puts the same netlist at about 57%; the deep-range
# derivative's goals were set for 46%
UTILIZATION_RANGE = {"base": (44.0, 48.0), "compact": (55.0, 60.0), "deep": (44.0, 48.0)}
# die goals of the derivatives: area, width and height (their limits files)
LIMITS = {"compact": "signoff/psoct_engine_150_compact.limits.toml",
          "deep": "signoff/psoct_engine_150_deep.limits.toml"}
ASPECT_TOLERANCE = 0.02
HALO = 10.0
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
NORTH_ROW = ("u_demux_buf", "u_hist0", "u_hist1")
SOUTH_ROW = ("u_cal_row0", "u_cal_row1", "u_hist2", "u_hist3")
# the deep-range derivative keeps the calibration rows in 512x64 SRAMs
DEEP_MASTERS = {role: floorplan.DEEP_SRAM for role in ("u_demux_buf", "u_hist0", "u_hist1", "u_hist2", "u_hist3")}
DEEP_MASTERS.update({"u_cal_row0": floorplan.SRAM, "u_cal_row1": floorplan.SRAM})
CHAINS = 8
SYNCHRONIZERS = re.compile(r"(^|[./])u_(core|axil)_reset[./](?!g_copy)")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate)")


class Findings:
    def __init__(self):
        self.failures = []

    def check(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def read_settings(config, floorplan_file=None):
    """Exported variables of the flow config and the files it includes, with the layout's floorplan
    file in place of the floorplan files that the config includes by layout."""
    settings = {}
    folder = os.path.dirname(os.path.abspath(config))
    for line in open(config):
        include = re.match(r"\s*include\s+\$\(FLOW_DIR\)/(\S+)", line)
        if include and not re.match(r"floorplan\w*\.mk$", include.group(1)):
            settings.update(read_settings(os.path.join(folder, include.group(1))))
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    if floorplan_file:
        settings.update(read_settings(floorplan_file))
    return settings


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    # A routed DEF lists the clock tree's non-default rules on every layer, which uses none of them.
    shapes = re.sub(r"^NONDEFAULTRULES.*?^END NONDEFAULTRULES", "", text, flags=re.S | re.M)
    design = {"die": die, "components": {}, "pins": {}, "blockages": [], "nets": {},
              "layers": set(re.findall(r"\b(Metal\d|TopMetal\d)\b", shapes))}

    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M)
    for name, master, status, x, y, orient in re.findall(
            r"- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)",
            section.group(0) if section else ""):
        design["components"][unescape(name)] = {
            "master": master, "status": status, "x": int(x) / scale, "y": int(y) / scale,
            "orient": orient}

    section = re.search(r"^PINS.*?^END PINS", text, re.S | re.M)
    for entry in (section.group(0) if section else "").split("\n    - ")[1:]:
        name = unescape(entry.split()[0])
        layers = re.findall(r"LAYER (\w+)", entry)
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        pin = design["pins"].setdefault(name, {"layers": set(), "places": []})
        pin["layers"].update(layers)
        pin["supply"] = "USE POWER" in entry or "USE GROUND" in entry
        if place:
            pin["places"].append((int(place.group(1)) / scale, int(place.group(2)) / scale))

    section = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", text, re.S | re.M)
    for soft, rect in re.findall(r"- PLACEMENT( \+ SOFT)?.*?RECT ([-\d() ]+);",
                                 section.group(0) if section else ""):
        if not soft:
            values = [int(v) / scale for v in re.findall(r"-?\d+", rect)]
            design["blockages"].append(values)

    section = re.search(r"^NETS.*?^END NETS", text, re.S | re.M)
    for entry in (section.group(0) if section else "").split("\n    - ")[1:]:
        name = unescape(entry.split()[0])
        design["nets"][name] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", entry)]
    return design


def read_cell_lef(path):
    """Sizes and output pins of the LEF's macros."""
    sizes, outputs = {}, defaultdict(set)
    master = pin = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (float(words[1]), float(words[3]))
        elif words[:1] == ["PIN"] and master:
            pin = words[1]
        elif words[:2] == ["DIRECTION", "OUTPUT"] and master and pin:
            outputs[master].add(pin)
    return sizes, outputs


def check_outline(design, settings, findings, netlist, layout):
    die = design["die"]
    core = [float(v) for v in settings["CORE_AREA"].split()]
    findings.check([float(v) for v in settings["DIE_AREA"].split()] == die,
                   f"die {die} differs from DIE_AREA")
    width, height = core[2] - core[0], core[3] - core[1]
    findings.check(abs(width / height - 4.0) <= 4.0 * ASPECT_TOLERANCE,
                   f"core aspect {width / height:.3f}, not 4:1")
    if netlist:
        areas = floorplan.liberty_areas(floorplan.CELL_LIB)
        counts = floorplan.netlist_cells(netlist)
        used = floorplan.scan_cell_area(counts, areas)
        for master in floorplan.SRAMS:
            if counts.get(master):
                macro_width, macro_height = floorplan.sram_size(master)
                used += counts[master] * macro_width * macro_height
        start = 100.0 * used / (width * height)
        low, high = UTILIZATION_RANGE[layout]
        findings.check(low <= start <= high, f"starting utilization {start:.1f}%, outside {low} to {high}%")
        print(f"outline: core {width:.2f} x {height:.2f} um, starting utilization {start:.1f}%")
    if layout in LIMITS:
        area, max_width, max_height = floorplan.die_goals(LIMITS[layout])
        die_width, die_height = die[2] - die[0], die[3] - die[1]
        findings.check(die_width * die_height <= area, f"die area {die_width * die_height:.0f} um2 over {area}")
        findings.check(die_width <= max_width, f"die width {die_width:.2f} um over {max_width}")
        findings.check(die_height <= max_height, f"die height {die_height:.2f} um over {max_height}")
    return core


def check_macros(design, core, sizes, findings, layout):
    srams = {name: comp for name, comp in design["components"].items()
             if comp["master"] in floorplan.SRAMS}
    findings.check(len(srams) == floorplan.SRAM_COUNT, f"{len(srams)} SRAMs placed, expected {floorplan.SRAM_COUNT}")
    roles = {}
    for role in NORTH_ROW + SOUTH_ROW:
        found = [comp for name, comp in srams.items() if re.search(rf"(^|[./]){role}[./]u_macro$", name)]
        if findings.check(len(found) == 1, f"{len(found)} SRAMs named for {role}"):
            roles[role] = found[0]
    if len(roles) != floorplan.SRAM_COUNT:
        return roles
    masters = DEEP_MASTERS if layout == "deep" else dict.fromkeys(roles, floorplan.SRAM)
    for role, comp in roles.items():
        findings.check(comp["master"] == masters[role], f"{role} is a {comp['master']}, expected {masters[role]}")
    width = sizes[floorplan.SRAM][0]

    for role in NORTH_ROW:
        comp = roles[role]
        height = sizes[comp["master"]][1]
        findings.check(comp["orient"] == "N", f"{role} is {comp['orient']}, expected N (R0)")
        findings.check(abs(comp["y"] + height - core[3]) < 0.01, f"{role} is not flush with the north edge")
    for role in SOUTH_ROW:
        comp = roles[role]
        findings.check(comp["orient"] == "FS", f"{role} is {comp['orient']}, expected FS (MX)")
        findings.check(abs(comp["y"] - core[1]) < 0.01, f"{role} is not flush with the south edge")
    for comp in roles.values():
        findings.check(comp["status"] == "FIXED", "an SRAM is not fixed")
    for row in (NORTH_ROW, SOUTH_ROW):
        for west, east in zip(row, row[1:]):
            gap = roles[east]["x"] - roles[west]["x"] - width
            findings.check(gap >= HALO - 0.01, f"{west} and {east} are {gap:.2f} um apart")
    findings.check(abs(roles["u_cal_row0"]["x"] - core[0]) < 0.01, "u_cal_row0 is not flush with the west edge")
    findings.check(roles["u_demux_buf"]["x"] > core[0] + 1.0, "no input pin gap west of u_demux_buf")
    findings.check(roles["u_hist0"]["x"] == roles["u_hist2"]["x"], "u_hist0 is not over u_hist2")
    findings.check(roles["u_hist1"]["x"] == roles["u_hist3"]["x"], "u_hist1 is not over u_hist3")
    findings.check(core[2] - roles["u_hist3"]["x"] - width > HALO, "no output pin gap east of u_hist3")
    return roles


def check_keepouts(design, roles, core, sizes, findings):
    halos = []
    for role, comp in roles.items():
        width, height = sizes[comp["master"]]
        halo = [max(comp["x"] - HALO, core[0]), max(comp["y"] - HALO, core[1]),
                min(comp["x"] + width + HALO, core[2]), min(comp["y"] + height + HALO, core[3])]
        halos.append(halo)
        covered = any(b[0] <= halo[0] + 0.01 and b[1] <= halo[1] + 0.01 and
                      b[2] >= halo[2] - 0.01 and b[3] >= halo[3] - 0.01 for b in design["blockages"])
        findings.check(covered, f"{role} has no hard placement blockage over its {HALO} um halo")
    intruders = []
    for name, comp in design["components"].items():
        if comp["master"] in floorplan.SRAMS or comp["master"] not in sizes:
            continue
        w, h = sizes[comp["master"]]
        for halo in halos:
            if comp["x"] < halo[2] and comp["x"] + w > halo[0] and comp["y"] < halo[3] and comp["y"] + h > halo[1]:
                intruders.append(name)
    findings.check(not intruders, f"{len(intruders)} cells inside SRAM halos, such as {intruders[:3]}")


def check_pins(design, roles, sizes, findings):
    die = design["die"]
    width = sizes[floorplan.SRAM][0]
    input_gap = roles["u_demux_buf"]["x"] if "u_demux_buf" in roles else die[2]
    output_gap = roles["u_hist3"]["x"] + width if "u_hist3" in roles else die[0]
    for name, pin in design["pins"].items():
        if pin["supply"]:
            findings.check(pin["layers"] == {"TopMetal1"}, f"supply pin {name} on {sorted(pin['layers'])}")
            continue
        findings.check(pin["layers"] <= SIGNAL_LAYERS, f"pin {name} on {sorted(pin['layers'])}")
        if not findings.check(len(pin["places"]) == 1, f"pin {name} is not placed once"):
            continue
        x, y = pin["places"][0]
        if name.startswith("s_axis_"):
            findings.check(abs(y - die[3]) < 1.0 and x < input_gap, f"pin {name} not in the north input gap")
        elif name.startswith("m_axis_"):
            findings.check(abs(y - die[1]) < 1.0 and x > output_gap, f"pin {name} not in the south output gap")
        else:
            findings.check(abs(x - die[0]) < 1.0, f"pin {name} not on the west edge")
    supplies = {name for name, pin in design["pins"].items() if pin["supply"]}
    findings.check({"VDD", "VSS"} <= supplies, f"supply pins {sorted(supplies)}, expected VDD and VSS")


def check_layers(design, settings, findings):
    findings.check("TopMetal2" not in design["layers"], "the design uses TopMetal2")
    layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
    findings.check(settings.get("MIN_ROUTING_LAYER") in layers and settings.get("MAX_ROUTING_LAYER") == "Metal5",
                   f"routing layers {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")


def check_chains(design, outputs, findings):
    components = design["components"]
    sinks = defaultdict(list)
    driver_net = {}
    port_net = {}
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            if owner == "PIN":
                port_net[pin] = net
            elif owner in components and pin in outputs.get(components[owner]["master"], ()):
                driver_net[(owner, pin)] = net
            else:
                sinks[net].append((owner, pin))
    net_of = {}
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            net_of[(owner, pin)] = net

    def follow(net, seen):
        """Scan inputs and ports reached from a net through buffers and inverters."""
        found = []
        for owner, pin in sinks.get(net, []):
            master = components.get(owner, {}).get("master", "")
            if pin == "SCD":
                found.append(owner)
            elif PASS_THROUGH.match(master) and owner not in seen:
                seen.add(owner)
                for out in outputs[master]:
                    if (owner, out) in driver_net:
                        found += follow(driver_net[(owner, out)], seen)
        for owner, pin in design["nets"].get(net, []):
            if owner == "PIN" and pin.startswith("scan_out["):
                found.append(pin)
        return found

    def clock(flop):
        net = net_of.get((flop, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for owner, pin in design["nets"][net] if owner == "PIN"]
            if ports:
                return ports[0]
            driver = [owner for owner, pin in design["nets"][net] if (owner, pin) in driver_net]
            if not driver:
                return None
            master = components[driver[0]]["master"]
            net = net_of.get((driver[0], "CLK" if "lgcp" in master else "A"))
        return None

    scan_flops = {name for name, comp in components.items() if comp["master"].startswith("sg13g2_sdf")}
    stitched = set()
    for index in range(CHAINS):
        start = port_net.get(f"scan_in[{index}]")
        chain, seen = [], set()
        reached = follow(start, seen) if start else []
        while len(reached) == 1 and reached[0] in scan_flops and reached[0] not in stitched:
            chain.append(reached[0])
            stitched.add(reached[0])
            q_net = driver_net.get((reached[0], "Q"))
            reached = follow(q_net, set()) if q_net else []
            reached = [item for item in reached if item not in stitched]
        ends = reached
        if not findings.check(ends == [f"scan_out[{index}]"] and chain,
                              f"chain {index} does not run from scan_in[{index}] to scan_out[{index}]"):
            continue
        clocks = {clock(flop) for flop in chain}
        findings.check(len(clocks) == 1 and None not in clocks, f"chain {index} mixes clocks {sorted(map(str, clocks))}")
        findings.check(not SYNCHRONIZERS.search(chain[-1]), f"chain {index} ends on a synchronizer stage")
        print(f"chain {index}: {len(chain)} flip-flops on {', '.join(map(str, clocks))}")
    unstitched = scan_flops - stitched
    findings.check(not unstitched, f"{len(unstitched)} scan flip-flops on no chain, such as {sorted(unstitched)[:3]}")
    plain = [name for name, comp in components.items() if re.match(r"sg13g2_df", comp["master"])]
    findings.check(not plain, f"{len(plain)} flip-flops without scan, such as {plain[:3]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--layout", choices=sorted(UTILIZATION_RANGE), default="base")
    parser.add_argument("--floorplan", default="flow/floorplan.mk", help="the layout's outline settings")
    parser.add_argument("--netlist", help="synthesized netlist, for the starting utilization")
    args = parser.parse_args()

    settings = read_settings(args.config, args.floorplan)
    design = read_def(args.def_file)
    sizes, outputs = read_cell_lef(os.path.join(floorplan.PLATFORM, "lef", "sg13g2_stdcell.lef"))
    for master in floorplan.SRAMS:
        sizes[master] = floorplan.sram_size(master)
    findings = Findings()

    netlist = args.netlist if args.netlist and os.path.exists(args.netlist) else None
    core = check_outline(design, settings, findings, netlist, args.layout)
    roles = check_macros(design, core, sizes, findings, args.layout)
    check_keepouts(design, roles, core, sizes, findings)
    check_pins(design, roles, sizes, findings)
    check_layers(design, settings, findings)
    check_chains(design, outputs, findings)

    for failure in findings.failures:
        print(f"FAIL: {failure}")
    if findings.failures:
        return 1
    print("PASS: outline, macros, keep-outs, pins, layers and scan chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())

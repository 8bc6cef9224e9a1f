#!/usr/bin/env python3
"""Hold a placed DEF to the floorplan and scan targets of its block."""
import argparse
import os
import re
import sys

TARGET_UTIL = 0.54
UTIL_TOLERANCE = (0.02, 0.06)  # below, above: placement repair adds buffers
MAX_CHANNEL = 12.0
SOUTH_TOP_PORTS = ("ch_", "wt_", "clk")
PARTITION_ORDER = ["u_lane0", "u_lane1", "u_coord", "u_lane2", "u_lane3"]
PLAN = {
    "zfp_lane": {"macro": "fakeregfile_64x64", "orients": ["FN", "N"], "layer": "M6"},
    "zfp_coord": {"macro": "fakeram7_128x64", "orients": ["FN", "N"], "layer": "M6"},
    "zfp_top": {"macro": None, "orients": None, "layer": "M7"},
}
# The top: about 3:1, and stream pins within 12 um of the coordinator's edges
ASPECT = (2.6, 3.4)
PLACE_GRID = 0.432
SOUTH_PIN_REACH = 12.0
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["CLASS"]:
                classes[macro] = " ".join(w for w in words[1:] if w != ";")
    return sizes, classes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    comps = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (\S+) (\S+) (\S+) (\S+)", rest)
        comps[name.replace("\\", "")] = {
            "master": master,
            "status": place.group(1) if place else None,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
            "halo": [float(v) / units for v in halo.groups()] if halo else None,
        }
    pins = {}
    section = re.search(r"\nPINS \d+ ;(.*?)END PINS", text, re.S).group(1)
    for entry in section.split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not match or "+ USE POWER" in entry or "+ USE GROUND" in entry or "SPECIAL" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \)", entry)
        pins[match.group(1).replace("\\", "")] = {
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(1)) / units if place else None,
            "y": float(place.group(2)) / units if place else None,
        }
    return die, comps, pins


def read_setup(path):
    """The settings of a setup file, after those of a level's setup that it sources."""
    settings = {}
    for line in open(path):
        source = re.match(r"\s*source\s.*\b(\w+)\s+setup\.tcl\]\s*$", line)
        if source:
            settings.update(read_setup(os.path.join(os.path.dirname(path), "..", source.group(1), "setup.tcl")))
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def edge_of(pin, die):
    x, y = pin["x"], pin["y"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_top_outline(die, comps, pins, row, sizes, settings):
    """The top's outline, channels, edges, spine and pin places against its setup."""
    misses = []
    needed = ("die_width", "die_height", "channel_width", "edge_width", "spine_height", "core_margin")
    absent = [key for key in needed if key not in settings]
    if absent:
        return [f"setup lacks {', '.join(absent)}"]
    value = {key: float(settings[key]) for key in needed}
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(width - value["die_width"]) > 0.001 or abs(height - value["die_height"]) > 0.001:
        misses.append(f"die {width:.3f} x {height:.3f} um, the setup gives {value['die_width']:.3f} x "
                      f"{value['die_height']:.3f} um")
    ratio = width / height
    if not ASPECT[0] <= ratio <= ASPECT[1]:
        misses.append(f"aspect ratio {ratio:.2f}:1, outside {ASPECT[0]}:1 to {ASPECT[1]}:1")
    # The partitions go down on the 0.432 um placement grid, so a channel may
    # be up to one grid step wider than set, and an edge one step either way.
    for (x0, left), (x1, right) in zip(row, row[1:]):
        channel = x1 - (x0 + sizes[comps[left]["master"]][0])
        if not value["channel_width"] - 0.001 <= channel < value["channel_width"] + PLACE_GRID:
            misses.append(f"channel {left}-{right} is {channel:.3f} um, the setup gives {value['channel_width']:.3f}")
    west = row[0][0] - die[0]
    east = die[2] - (row[-1][0] + sizes[comps[row[-1][1]]["master"]][0])
    for side, edge in (("west", west), ("east", east)):
        if abs(edge - value["edge_width"]) >= PLACE_GRID:
            misses.append(f"{side} edge is {edge:.3f} um, the setup gives {value['edge_width']:.3f}")
    south = min(comps[name]["y"] for _, name in row)
    spine = south - die[1] - value["core_margin"]
    if abs(spine - value["spine_height"]) > 0.001:
        misses.append(f"spine is {spine:.3f} um high, the setup gives {value['spine_height']:.3f}")
    coord = comps.get("u_coord")
    if coord:
        low = coord["x"] - SOUTH_PIN_REACH
        high = coord["x"] + sizes[coord["master"]][0] + SOUTH_PIN_REACH
        for name, pin in pins.items():
            if pin["x"] is None:
                continue
            if name.startswith(SOUTH_TOP_PORTS) and not low <= pin["x"] <= high:
                misses.append(f"pin {name} at x {pin['x']:.3f} um, not within {SOUTH_PIN_REACH} um of the coordinator")
            if not name.startswith(SOUTH_TOP_PORTS) and pin["y"] > south:
                misses.append(f"pin {name} at y {pin['y']:.3f} um, beside the partitions and not the spine")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True, choices=sorted(PLAN))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--outline", action="store_true",
                        help="top: hold the die, channels, edges, spine and pin places to the setup's figures")
    parser.add_argument("--same-as", help="DEF of the level this one replaces: die, pins and macros must match it")
    args = parser.parse_args()

    plan = PLAN[args.block]
    misses = []
    die, comps, pins = read_def(args.def_file)
    settings = read_setup(args.setup)
    sizes, classes = read_lef_sizes(args.lef)

    # ROUTING LAYERS
    if settings.get("max_routing_layer") != plan["layer"]:
        misses.append(f"max routing layer is {settings.get('max_routing_layer')}, planned {plan['layer']}")
    for name, pin in pins.items():
        if pin["layer"] not in LAYER_ORDER or LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(plan["layer"]):
            misses.append(f"pin {name} on {pin['layer']}, above {plan['layer']}")

    # PINS
    for name, pin in pins.items():
        if pin["x"] is None:
            misses.append(f"pin {name} is not placed")
            continue
        if args.block == "zfp_top":
            wanted = "south" if name.startswith(SOUTH_TOP_PORTS) else "west"
        else:
            wanted = "south"
        if edge_of(pin, die) != wanted:
            misses.append(f"pin {name} on the {edge_of(pin, die)} edge, planned {wanted}")

    # MACROS
    blocks = {n: c for n, c in comps.items() if classes.get(c["master"], "").startswith("BLOCK")}
    for name, comp in blocks.items():
        if comp["halo"] is None or min(comp["halo"]) <= 0:
            misses.append(f"macro {name} has no halo")
        if comp["status"] not in ("FIXED", "FIRM"):
            misses.append(f"macro {name} is not fixed")
    if plan["macro"]:
        macros = sorted((c["x"], n) for n, c in blocks.items() if c["master"] == plan["macro"])
        if len(macros) != 2:
            misses.append(f"{len(macros)} {plan['macro']} macros, planned 2")
        for (x, name), orient in zip(macros, plan["orients"]):
            comp = comps[name]
            if comp["orient"] != orient:
                misses.append(f"macro {name} is {comp['orient']}, planned {orient}")
            if comp["y"] - die[1] > 1.5:
                misses.append(f"macro {name} is not against the south edge")
    else:
        row = sorted((c["x"], n) for n, c in blocks.items())
        if [n for _, n in row] != PARTITION_ORDER:
            misses.append(f"partitions west to east are {[n for _, n in row]}, planned {PARTITION_ORDER}")
        for (x0, left), (x1, right) in zip(row, row[1:]):
            channel = x1 - (x0 + sizes[comps[left]["master"]][0])
            if channel > MAX_CHANNEL:
                misses.append(f"channel {left}-{right} is {channel:.2f} um, over {MAX_CHANNEL}")
        south = min(comps[name]["y"] for _, name in row)
        for _, name in row:
            comp = comps[name]
            top = comp["y"] + sizes[comp["master"]][1]
            if comp["orient"] != "N":
                misses.append(f"partition {name} is {comp['orient']}, planned N")
            if comp["y"] - south > 0.01:
                misses.append(f"partition {name} has its south edge {comp['y'] - south:.2f} um above the others'")
            if comp["master"] == "zfp_lane" and die[3] - top > 1.5:
                misses.append(f"partition {name} is {die[3] - top:.2f} um below the north edge")
        if args.outline:
            misses += check_top_outline(die, comps, pins, row, sizes, settings)

    # DROP-IN REPLACEMENT
    if args.same_as:
        start_die, start_comps, start_pins = read_def(args.same_as)
        if start_die != die:
            misses.append(f"die {die} differs from {start_die} in {args.same_as}")
        if sorted(start_pins) != sorted(pins):
            misses.append(f"pins differ from {args.same_as}: {sorted(set(start_pins) ^ set(pins))[:5]}")
        for name in sorted(set(start_pins) & set(pins)):
            if start_pins[name] != pins[name]:
                misses.append(f"pin {name} is {pins[name]}, {start_pins[name]} in {args.same_as}")
        start_blocks = {n: c for n, c in start_comps.items() if classes.get(c["master"], "").startswith("BLOCK")}
        if sorted(start_blocks) != sorted(blocks):
            misses.append(f"macros {sorted(blocks)} differ from {sorted(start_blocks)} in {args.same_as}")
        for name in sorted(set(start_blocks) & set(blocks)):
            placed = {key: blocks[name][key] for key in ("master", "x", "y", "orient", "halo")}
            start = {key: start_blocks[name][key] for key in ("master", "x", "y", "orient", "halo")}
            if placed != start:
                misses.append(f"macro {name} is {placed}, {start} in {args.same_as}")
        print(f"same as {args.same_as}: die, {len(pins)} pins and {len(blocks)} macros compared")

    # UTILIZATION
    if args.block != "zfp_top":
        margin = float(settings["core_margin"])
        core = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)
        keepout = 0.0
        for comp in blocks.values():
            width, height = sizes[comp["master"]]
            keepout += (width + comp["halo"][0]) * (height + comp["halo"][3])
        cells = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in comps.values()
                    if c["master"] in sizes and classes.get(c["master"]) == "CORE")
        util = cells / (core - keepout)
        print(f"utilization {100 * util:.1f}% of the free core, {len(pins)} pins")
        if util > TARGET_UTIL + UTIL_TOLERANCE[1]:
            misses.append(f"utilization {100 * util:.1f}% over {100 * (TARGET_UTIL + UTIL_TOLERANCE[1]):.0f}%")
        if util < TARGET_UTIL - UTIL_TOLERANCE[0]:
            misses.append(f"utilization {100 * util:.1f}% under {100 * (TARGET_UTIL - UTIL_TOLERANCE[0]):.0f}%")

    # SCAN CHAINS
    if not os.path.exists(args.chains):
        misses.append(f"no chain file {args.chains}")
    else:
        chains = {}
        current = None
        for line in open(args.chains):
            words = line.split()
            if words[:1] == ["chain"]:
                current = (int(words[1]), words[2])
                chains[current] = {"length": int(words[5]), "stages": []}
            elif words[:1] == ["end"]:
                current = None
            elif current and words:
                chains[current]["stages"].append([word.replace("\\", "") for word in words])
        if sorted(chains) != [(0, "clk"), (1, "ring_clk")]:
            misses.append(f"chains {sorted(chains)}, planned (0, clk) and (1, ring_clk)")
        chain_dir = os.path.dirname(os.path.dirname(os.path.abspath(args.chains)))
        for key, chain in chains.items():
            stages = chain["stages"]
            if not stages:
                misses.append(f"chain {key} is empty")
            length = 0
            visited = []
            for position, stage in enumerate(stages):
                if len(stage) == 1:
                    length += 1
                    if not comps.get(stage[0], {}).get("master", "").startswith("SDFH"):
                        misses.append(f"chain {key} member {stage[0]} is not a placed scan flop")
                        break
                elif stage[0] == "latch":
                    # The segments start and end on rising-edge flops, so the lockup is open while the clock is low.
                    if not comps.get(stage[1], {}).get("master", "").startswith("DLL"):
                        misses.append(f"chain {key} lockup {stage[1]} is not a placed low-level latch")
                elif stage[0] == "segment":
                    _, name, master, index, count = stage
                    length += int(count)
                    visited.append(name)
                    if comps.get(name, {}).get("master") != master:
                        misses.append(f"chain {key} segment {name} is not a placed {master}")
                    if position == 0 or stages[position - 1][0] != "latch":
                        misses.append(f"chain {key} enters {name} without a lockup latch")
                    own = os.path.join(chain_dir, master, "scan_chains.txt")
                    counts = {}
                    if os.path.exists(own):
                        for own_line in open(own):
                            own_words = own_line.split()
                            if own_words[:1] == ["chain"]:
                                counts[own_words[1]] = int(own_words[5])
                    if counts.get(index) != int(count):
                        misses.append(f"chain {key} segment {name} has {count} flops, {own} chain {index} has {counts.get(index)}")
                else:
                    misses.append(f"chain {key} has an unknown stage {' '.join(stage)}")
            if length != chain["length"]:
                misses.append(f"chain {key} holds {length} flops, its header says {chain['length']}")
            if args.block == "zfp_top" and sorted(visited) != sorted(blocks):
                misses.append(f"chain {key} passes {sorted(visited)}, the partitions are {sorted(blocks)}")

    for miss in misses:
        print(f"MISS {miss}")
    print(f"{args.block}: {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

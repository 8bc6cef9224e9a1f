import json
import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def run(script, *args):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", script), *map(str, args)],
                            capture_output=True, text=True, cwd=ROOT, timeout=120)
    return result.returncode, result.stdout + result.stderr


# CUT WIRES
# The ring runs lane to lane through the coordinator, each lane sends its data
# to the coordinator, and the stream ports and a top buffer sit in the spine.
def write_netlist(path, tie_cell="TIELOx1_ASAP7_75t_R u_tie (.L(tie_lo));", coord=True):
    lines = ["module zfp_top (clk, ch_valid, wt_valid, ring_si, ring_so);",
             "  input clk;", "  input ch_valid;", "  output wt_valid;", "  input ring_si;", "  output ring_so;",
             "  wire ring_0, ring_1, ring_2, ring_3, wt_valid_int, tie_lo;",
             "  wire lane0_dout, lane1_dout, lane2_dout, lane3_dout;"]
    rings = {"u_lane0": ("ring_si", "ring_0"), "u_lane1": ("ring_0", "ring_1"),
             "u_lane2": ("ring_2", "ring_3"), "u_lane3": ("ring_3", "ring_so")}
    for number, (name, (ring_in, ring_out)) in enumerate(rings.items()):
        test_mode = "tie_lo" if name in ("u_lane0", "u_lane3") else "1'b0"
        lines.append(f"  zfp_lane {name} (.clk(clk), .ring_in({ring_in}), .ring_out({ring_out}), "
                     f".dout(lane{number}_dout), .test_mode({test_mode}));")
    if coord:
        lines.append("  zfp_coord u_coord (.clk(clk), .ring_in(ring_1), .ring_out(ring_2), .ch_valid(ch_valid), "
                     ".wt_valid(wt_valid_int), .lanes({lane3_dout, lane2_dout, lane1_dout, lane0_dout}));")
    lines += ["  BUFx2_ASAP7_75t_R u_wt_buf (.A(wt_valid_int), .Y(wt_valid));", f"  {tie_cell}", "endmodule"]
    path.write_text("\n".join(lines) + "\n")
    return path


def cut_rows(text):
    return [(f"{west} | {east}", int(bound))
            for west, east, _, _, bound in re.findall(r"(\w+) \| (\w+)\s+(\d+)\s+(\d+)\s+(\d+)", text)]


def test_cut_wires_finds_the_worst_cut_east_of_the_coordinator(tmp_path):
    code, text = run("cut_wires.py", write_netlist(tmp_path / "final.v"))
    assert code == 0, text
    assert cut_rows(text) == [("u_lane0 | u_lane1", 3), ("u_lane1 | u_coord", 4),
                              ("u_coord | u_lane2", 5), ("u_lane2 | u_lane3", 4)]
    assert "worst cut u_coord | u_lane2: 5 wires" in text


def test_cut_wires_counts_the_tie_net_only_when_a_logic_cell_drives_it(tmp_path):
    code, text = run("cut_wires.py", write_netlist(tmp_path / "final.v", "INVx1_ASAP7_75t_R u_tie (.Y(tie_lo));"))
    assert code == 0, text
    assert [bound for _, bound in cut_rows(text)] == [4, 5, 6, 5]
    assert "worst cut u_coord | u_lane2: 6 wires" in text


def test_cut_wires_fails_without_the_coordinator(tmp_path):
    code, text = run("cut_wires.py", write_netlist(tmp_path / "final.v", coord=False))
    assert code != 0 and "partitions ['u_coord'] are not in the netlist" in text


# TOP FLOORPLAN
# Five partitions 60 um wide with 4.32 um channels and edges, their south
# edges over a 19.17 um spine, and two chains through every partition.
SETUP = {"die_width": 325.920, "die_height": 110.250, "channel_width": 4.32, "edge_width": 4.32,
         "spine_height": 19.170, "core_margin": 1.08, "max_routing_layer": "M7"}
PARTITIONS = [("u_lane0", "zfp_lane"), ("u_lane1", "zfp_lane"), ("u_coord", "zfp_coord"),
              ("u_lane2", "zfp_lane"), ("u_lane3", "zfp_lane")]
MACROS = {"zfp_lane": ("BLOCK", 60.0, 90.0), "zfp_coord": ("BLOCK", 60.0, 40.0)}
CELLS = {"SDFHx1_ASAP7_75t_R": ("CORE", 1.35, 0.27), "DLLx1_ASAP7_75t_R": ("CORE", 1.08, 0.27),
         "BUFx2_ASAP7_75t_R": ("CORE", 0.54, 0.27), "FILLER_ASAP7_75t_R": ("CORE", 0.054, 0.27),
         "TAPCELL_ASAP7_75t_R": ("CORE", 0.108, 0.27)}
PINS = {"clk": (150.0, 0.0), "ch_valid": (155.0, 0.0), "wt_valid": (170.0, 0.0),
        "ring_clk": (0.0, 6.0), "ring_si": (0.0, 8.0), "ring_so": (0.0, 10.0),
        "scan_in[0]": (0.0, 12.0), "scan_in[1]": (0.0, 13.0), "scan_out[0]": (0.0, 14.0), "scan_out[1]": (0.0, 15.0)}
CLOCKS = ("clk", "ring_clk")
CHAIN_LENGTHS = {"zfp_lane": (40, 12), "zfp_coord": (30, 8)}


def write_lef(path, macros):
    path.write_text("".join(f"MACRO {name}\n  CLASS {kind} ;\n  SIZE {width} BY {height} ;\nEND {name}\n"
                            for name, (kind, width, height) in macros.items()))


def write_chains(folder):
    for master, lengths in CHAIN_LENGTHS.items():
        (folder / master).mkdir()
        (folder / master / "scan_chains.txt").write_text(
            "".join(f"chain {index} {CLOCKS[index]} scan_in[{index}] scan_out[{index}] {length}\nend\n"
                    for index, length in enumerate(lengths)))
    lines = []
    for index, clock in enumerate(CLOCKS):
        length = 1 + sum(CHAIN_LENGTHS[master][index] for _, master in PARTITIONS)
        lines += [f"chain {index} {clock} scan_in[{index}] scan_out[{index}] {length}", f"flop_{index}"]
        for number, (name, master) in enumerate(PARTITIONS):
            lines += [f"latch lockup_{index}_{number}",
                      f"segment {name} {master} {index} {CHAIN_LENGTHS[master][index]}"]
        lines.append("end")
    (folder / "zfp_top" / "scan_chains.txt").write_text("\n".join(lines) + "\n")


def top_build(tmp_path, die_width=SETUP["die_width"], channels=(4.32,) * 4, west=4.32, pins=None):
    top = tmp_path / "zfp_top"
    top.mkdir()
    (top / "setup.tcl").write_text("".join(f"set {key} {value}\n" for key, value in SETUP.items()))
    write_lef(tmp_path / "partitions.lef", MACROS)
    write_lef(tmp_path / "cells.lef", CELLS)
    write_chains(tmp_path)

    south = SETUP["core_margin"] + SETUP["spine_height"]
    components, x = [], west
    for (name, master), channel in zip(PARTITIONS, channels + (0,)):
        components.append(f"    - {name} {master} + FIXED ( {round(x * 1000)} {round(south * 1000)} ) N "
                     "+ HALO 1000 1000 1000 1000 ;")
        x += MACROS[master][1] + channel
    components += [f"    - flop_{index} SDFHx1_ASAP7_75t_R + PLACED ( {150000 + 2000 * index} 5400 ) N ;"
              for index in range(2)]
    components += [f"    - lockup_{index}_{number} DLLx1_ASAP7_75t_R + PLACED ( {20000 + 64320 * number} "
              f"{8100 + 2700 * index} ) N ;" for index in range(2) for number in range(5)]
    components += ["    - u_wt_buf BUFx2_ASAP7_75t_R + PLACED ( 170000 2700 ) N ;",
              "    - spare_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 100000 10800 ) N ;",
              "    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 100540 10800 ) N ;",
              "    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;"]

    pin_lines = []
    for name, (pin_x, pin_y) in {**PINS, **(pins or {})}.items():
        layer = "M5" if pin_y == 0.0 else "M4"
        pin_lines += [f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL", "      + PORT",
                      f"        + LAYER {layer} ( -12 -100 ) ( 12 100 )",
                      f"        + PLACED ( {round(pin_x * 1000)} {round(pin_y * 1000)} ) N ;"]
    (top / "3_place.def").write_text(
        "VERSION 5.8 ;\nDESIGN zfp_top ;\nUNITS DISTANCE MICRONS 1000 ;\n"
        f"DIEAREA ( 0 0 ) ( {round(die_width * 1000)} {round(SETUP['die_height'] * 1000)} ) ;\n"
        f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\n"
        f"PINS {len(pin_lines) // 4} ;\n" + "\n".join(pin_lines) + "\nEND PINS\nEND DESIGN\n")
    return tmp_path


def floorplan(folder, outline=True):
    return run("check_floorplan.py", "--block", "zfp_top", *(["--outline"] if outline else []),
               "--def", folder / "zfp_top" / "3_place.def", "--setup", folder / "zfp_top" / "setup.tcl",
               "--chains", folder / "zfp_top" / "scan_chains.txt",
               "--lef", folder / "partitions.lef", "--lef", folder / "cells.lef")


# AREA TABLE
def test_area_table_gives_channels_edges_spine_and_cells(tmp_path):
    folder = top_build(tmp_path, channels=(4.32, 4.32, 4.32, 4.82), west=4.07)
    code, text = run("area_table.py", folder / "zfp_top" / "3_place.def", "--lef", folder / "partitions.lef",
                     "--lef", folder / "cells.lef", "--json", folder / "area.json")
    assert code == 0, text
    flat = " ".join(text.split())
    assert "channels 4.320, 4.320, 4.320, 4.820 um" in flat
    assert "edges west 4.070 um, east 4.070 um" in flat
    assert "spine 19.170 um high" in flat
    figures = json.load(open(folder / "area.json"))

    # two flops, ten lockups and two buffers, one of them a spare
    assert figures["top_cell_area_um2"] == pytest.approx(2 * 0.3645 + 10 * 0.2916 + 2 * 0.1458)
    assert figures["top_cell_area_without_spares_um2"] == pytest.approx(2 * 0.3645 + 10 * 0.2916 + 0.1458)
    assert figures["spine_area_um2"] == pytest.approx((325.92 - 2 * 1.08) * 19.17)


def test_area_table_fails_on_a_master_in_no_lef(tmp_path):
    folder = top_build(tmp_path)
    code, text = run("area_table.py", folder / "zfp_top" / "3_place.def", "--lef", folder / "partitions.lef")
    assert code != 0 and "no LEF gives the size of SDFHx1_ASAP7_75t_R" in text


# CHECK FLOORPLAN OUTLINE
def test_outline_passes_on_the_planned_top(tmp_path):
    code, text = floorplan(top_build(tmp_path))
    assert code == 0, text
    assert "zfp_top: 0 misses" in text


@pytest.mark.parametrize("changes, miss", [
    ({"die_width": 326.136}, "die 326.136 x 110.250 um, the setup gives 325.920 x 110.250 um"),
    # the edges take up the wider channel
    ({"channels": (4.32, 4.32, 4.32, 4.82), "west": 4.07},
     "channel u_lane2-u_lane3 is 4.820 um, the setup gives 4.320"),
    ({"pins": {"ch_valid": (100.0, 0.0)}}, "pin ch_valid at x 100.000 um, not within 12.0 um of the coordinator"),
    ({"pins": {"ring_si": (0.0, 50.0)}}, "pin ring_si at y 50.000 um, beside the partitions and not the spine"),
], ids=["die_wider_than_the_setup", "channel_past_one_grid_step", "stream_pin_far_from_the_coordinator",
        "ring_pin_beside_the_partitions"])
def test_outline_fails(tmp_path, changes, miss):
    code, text = floorplan(top_build(tmp_path, **changes))
    assert code != 0
    assert f"MISS {miss}" in text and "zfp_top: 1 misses" in text


def test_frozen_top_check_passes_a_die_wider_than_the_setup(tmp_path):
    code, text = floorplan(top_build(tmp_path, die_width=326.136), outline=False)
    assert code == 0, text


# ROUTED CROSSINGS
def routed_def(path, partitions=None):
    names = ["u_lane0", "u_lane1", "u_coord", "u_lane2", "u_lane3"] if partitions is None else partitions
    components = "".join(f"    - {name} {'zfp_coord' if name == 'u_coord' else 'zfp_lane'} + FIXED "
                         f"( {4320 + index * 64320} 20520 ) N ;\n" for index, name in enumerate(names))
    path.write_text(
        "VERSION 5.8 ;\nDESIGN zfp_top ;\nUNITS DISTANCE MICRONS 1000 ;\n"
        "DIEAREA ( 0 0 ) ( 330000 116640 ) ;\n"
        f"COMPONENTS {len(names)} ;\n{components}END COMPONENTS\n"
        "NETS 3 ;\n"
        "    - across ( u_lane1 ps_valid ) ( u_coord ps_valid ) + USE SIGNAL\n"
        "      + ROUTED M4 ( 100000 10000 ) ( 150000 * )\n"
        "      NEW M6 ( 150000 10000 ) ( 200000 * ) ;\n"
        "    - inside ( u_lane1 gt_valid ) ( buf A ) + USE SIGNAL\n"
        "      + ROUTED M2 ( 60000 5000 ) ( 120000 * ) ;\n"
        "    - above ( u_lane1 x ) ( u_coord x ) + USE SIGNAL\n"
        "      + ROUTED M4 ( 100000 90000 ) ( 150000 * ) ;\n"
        "END NETS\nEND DESIGN\n")
    return path


def test_cut_wires_counts_routed_crossings_below_the_partitions(tmp_path):
    write_netlist(tmp_path / "top.v")
    write_lef(tmp_path / "blocks.lef", {"zfp_lane": ("BLOCK", 60.0, 95.04), "zfp_coord": ("BLOCK", 60.0, 44.28)})
    code, text = run("cut_wires.py", tmp_path / "top.v", "--def", routed_def(tmp_path / "top.def"),
                     "--lef", tmp_path / "blocks.lef")
    assert code == 0, text
    rows = {line.split("|")[0].strip(): line for line in text.splitlines() if " nets (" in line}
    assert "1 nets (M2 1)" in rows["u_lane0"] and "1 nets (M4 1)" in rows["u_lane1"]
    assert "1 nets (M6 1)" in rows["u_coord"] and " 0 nets" in rows["u_lane2"]


def test_cut_wires_fails_on_a_routed_def_without_the_coordinator(tmp_path):
    write_netlist(tmp_path / "top.v")
    write_lef(tmp_path / "blocks.lef", {"zfp_lane": ("BLOCK", 60.0, 95.04), "zfp_coord": ("BLOCK", 60.0, 44.28)})
    layout = routed_def(tmp_path / "top.def", ["u_lane0", "u_lane1", "u_lane2", "u_lane3"])
    code, text = run("cut_wires.py", tmp_path / "top.v", "--def", layout, "--lef", tmp_path / "blocks.lef")
    assert code != 0 and "lacks the partitions ['u_coord']" in text

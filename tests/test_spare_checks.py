import importlib.util
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


# SPARE REPORT
# Two groups of a tie cell and three spares, eight placed cells of logic and one macro
DATABASE_ORIENTS = {"N": "R0", "FS": "MX"}


def spare_design():
    cells = {
        "_10_": ["INVx1_ASAP7_75t_R", 4.32, 4.32, "N"],
        "_11_": ["BUFx2_ASAP7_75t_R", 6.48, 5.40, "FS"],
        "_12_": ["NAND2x1_ASAP7_75t_R", 3.24, 6.48, "N"],
        "_13_": ["DFFHQNx1_ASAP7_75t_R", 5.40, 3.24, "N"],
        "_20_": ["INVx1_ASAP7_75t_R", 24.84, 4.32, "N"],
        "_21_": ["BUFx2_ASAP7_75t_R", 27.00, 5.40, "FS"],
        "_22_": ["NAND2x1_ASAP7_75t_R", 23.76, 6.48, "N"],
        "_23_": ["DFFHQNx1_ASAP7_75t_R", 25.92, 3.24, "N"],
        "FILLER_1": ["FILLER_ASAP7_75t_R", 10.80, 4.32, "N"],
        "TAP_1": ["TAPCELL_ASAP7_75t_R", 0.00, 4.32, "N"],
        "u_store": ["fakeregfile_64x64", 30.00, 2.00, "N"],
    }
    nets = {
        "clk": [("PIN", "clk"), ("_13_", "CLK"), ("_23_", "CLK"), ("u_store", "clk")],
        "in_a": [("PIN", "in_a"), ("_10_", "A"), ("_20_", "A")],
        "n10": [("_10_", "Y"), ("_11_", "A")],
        "out_y": [("_11_", "Y"), ("PIN", "out_y")],
    }
    for group, (x, y) in enumerate(((4.86, 4.86), (25.38, 4.86))):
        members = {"tie": ["TIELOx1_ASAP7_75t_R", x, y, "N"],
                   "nand2": ["NAND2x1_ASAP7_75t_R", x + 0.162, y, "N"],
                   "inv": ["INVx1_ASAP7_75t_R", x, y + 0.27, "FS"],
                   "flop": ["SDFHx1_ASAP7_75t_R", x + 0.162, y + 0.27, "FS"]}
        for kind, cell in members.items():
            cells[f"spare_{group}_{kind}"] = cell
        nets[f"spare_{group}_low"] = [(f"spare_{group}_tie", "L"), (f"spare_{group}_nand2", "A"),
                                      (f"spare_{group}_nand2", "B"), (f"spare_{group}_inv", "A")]
        nets[f"spare_{group}_low"] += [(f"spare_{group}_flop", pin) for pin in ("CLK", "D", "SE", "SI")]
    pins = {"clk": ["INPUT", 20.0, 0.0], "in_a": ["INPUT", 0.0, 10.0], "out_y": ["OUTPUT", 40.0, 10.0]}
    return {"die": (40.0, 32.0), "cells": cells, "nets": nets, "pins": pins}


def dbu(value):
    return round(value * 1000)


def write_def(path, design, with_spares=True):
    cells = {name: cell for name, cell in design["cells"].items() if with_spares or not name.startswith("spare_")}
    nets = {name: pins for name, pins in design["nets"].items() if with_spares or not name.startswith("spare_")}
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN zfp_lane ;",
             "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {dbu(design['die'][0])} {dbu(design['die'][1])} ) ;", "",
             f"COMPONENTS {len(cells)} ;"]
    for name, (master, x, y, orient) in cells.items():
        status = "FIXED" if master.startswith("fake") else "PLACED"
        lines.append(f"    - {name} {master} + {status} ( {dbu(x)} {dbu(y)} ) {orient} ;")
    lines += ["END COMPONENTS", "", f"PINS {len(design['pins'])} ;"]
    for name, (direction, x, y) in design["pins"].items():
        lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL",
                  "      + PORT", "        + LAYER M4 ( -12 -12 ) ( 12 12 )",
                  f"        + FIXED ( {dbu(x)} {dbu(y)} ) N ;"]
    lines += ["END PINS", "", f"NETS {len(nets)} ;"]
    for name, pins in nets.items():
        lines.append(f"    - {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in pins) + " + USE SIGNAL")
        lines.append("      + ROUTED M2 ( 1000 2000 ) ( 3000 * ) ;")
    lines += ["END NETS", "", "END DESIGN"]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def write_netlist(path, design):
    directions = {name: pin[0].lower() for name, pin in design["pins"].items()}
    lines = [f"module zfp_lane ({', '.join(directions)});"]
    lines += [f" {direction} {name};" for name, direction in directions.items()]
    connections = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance != "PIN":
                connections.setdefault(instance, []).append(f".{pin}({net})")
    for name, (master, *_) in design["cells"].items():
        if not master.startswith(("FILLER", "TAPCELL")):
            lines.append(f" {master} {name} ({', '.join(connections.get(name, []))});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def write_spare_list(path, design, marks=None):
    lines = []
    for name, (master, x, y, orient) in design["cells"].items():
        if name.startswith("spare_"):
            group = int(name.split("_")[1])
            centre = (5.0, 5.0) if group == 0 else (25.5, 5.0)
            lines.append(f"{name} {master} {group} {centre[0]:.3f} {centre[1]:.3f} {x:.3f} {y:.3f} "
                         f"{DATABASE_ORIENTS[orient]}" + (f" {marks[name]}" if name in (marks or {}) else ""))
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def write_level(tmp_path, final=None, frozen=None, marks=None):
    # The list always comes from the unchanged design, as the spare stage wrote it, so a test changes only the layout.
    level = tmp_path / "build" / "zfp_lane_eco"
    write_spare_list(level / "reports" / "spares.txt", spare_design(), marks)
    write_def(level / "final.def", final or spare_design())
    write_netlist(level / "final.v", final or spare_design())
    write_def(tmp_path / "build" / "zfp_lane" / "final.def", frozen or spare_design(), with_spares=False)
    return level


def run_report(tmp_path, radius=5, fraction=0.5, environment=None):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "spare_report.py"),
                             "--dir", str(tmp_path / "build" / "zfp_lane_eco"),
                             "--frozen", str(tmp_path / "build" / "zfp_lane" / "final.def"),
                             "--radius", str(radius), "--fraction", str(fraction),
                             "-o", str(tmp_path / "spares" / "zfp_lane_eco.rpt")],
                            capture_output=True, text=True, cwd=ROOT, timeout=60, env=environment)
    return result.returncode, result.stdout + result.stderr


def spare_report(tmp_path, final=None, frozen=None, marks=None, **options):
    write_level(tmp_path, final, frozen, marks)
    return run_report(tmp_path, **options)


def failures(text):
    return [line[len("  FAIL "):] for line in text.splitlines() if line.startswith("  FAIL ")]


def test_spare_report_passes(tmp_path):
    code, text = spare_report(tmp_path)
    assert code == 0, text
    assert "RESULT PASS" in (tmp_path / "spares" / "zfp_lane_eco.rpt").read_text()
    assert "SDFHx1_ASAP7_75t_R            2      2" in text
    assert "groups in the list 2, placed spares 6 and tie cells 2" in text
    assert "not counted: 2 fill, tap and decap cells, 1 blocks" in text
    assert "largest distance 2.325 um (at most 5), cell _22_, group 1" in text and "cells over the radius 0" in text
    assert "tie nets 2, spare inputs 14, faults 0" in text
    assert "at their place, orientation and master 8 of 8" in text
    assert "spare instances 8, tie nets 2, spare inputs 14, faults 0" in text
    assert "pins 3 frozen, 3 final, faults 0" in text and "blocks 1 frozen (1 fakeregfile_64x64)" in text


def test_spare_report_fails_on_a_moved_spare(tmp_path):
    final = spare_design()
    final["cells"]["spare_1_nand2"][1] += 0.216
    code, text = spare_report(tmp_path, final)
    assert code != 0
    assert "RESULT FAIL" in (tmp_path / "spares" / "zfp_lane_eco.rpt").read_text()
    assert failures(text) == ["place: spare_1_nand2 stands at (25.758, 4.860), not at (25.542, 4.860)"]


def test_spare_report_fails_on_a_turned_spare(tmp_path):
    final = spare_design()
    final["cells"]["spare_0_inv"][3] = "N"
    code, text = spare_report(tmp_path, final)
    assert code != 0 and failures(text) == ["place: spare_0_inv is N, not FS (MX)"]


def test_spare_report_fails_on_a_listed_spare_missing_from_the_layout(tmp_path):
    final = spare_design()
    del final["cells"]["spare_1_inv"]
    final["nets"]["spare_1_low"].remove(("spare_1_inv", "A"))
    code, text = spare_report(tmp_path, final)
    assert code != 0
    assert "count: spare_1_inv (INVx1_ASAP7_75t_R) of the list is not in the final DEF" in failures(text)
    assert "netlist: spare_1_inv of the list is not in the netlist" in failures(text)


def test_spare_report_fails_on_an_untied_input(tmp_path):
    final = spare_design()
    final["nets"]["spare_1_low"].remove(("spare_1_flop", "SE"))
    code, text = spare_report(tmp_path, final)
    assert code != 0
    assert failures(text) == ["ties: spare_1_flop SE is on no net", "netlist: spare_1_flop SE is on no net"]


def test_spare_report_fails_on_an_input_driven_by_logic(tmp_path):
    final = spare_design()
    final["nets"]["spare_0_low"].remove(("spare_0_nand2", "B"))
    final["nets"]["n10"].append(("spare_0_nand2", "B"))
    code, text = spare_report(tmp_path, final)
    assert code != 0
    assert failures(text) == ["ties: spare_0_nand2 B is on n10, which no spare tie cell drives",
                              "netlist: spare_0_nand2 B is on n10, which no spare tie cell drives"]


def test_spare_report_fails_on_an_input_tied_by_another_group(tmp_path):
    final = spare_design()
    final["nets"]["spare_0_low"].remove(("spare_0_nand2", "B"))
    final["nets"]["spare_1_low"].append(("spare_0_nand2", "B"))
    code, text = spare_report(tmp_path, final)
    assert code != 0
    assert failures(text) == ["ties: spare_0_nand2 B is on spare_1_low, not on the tie net of its group",
                              "netlist: spare_0_nand2 B is on spare_1_low, not on the tie net of its group"]


def test_spare_report_fails_on_a_connected_output(tmp_path):
    final = spare_design()
    final["nets"]["n10"].append(("spare_0_inv", "Y"))
    code, text = spare_report(tmp_path, final)
    assert code != 0
    assert failures(text) == ["ties: output spare_0_inv Y is connected to n10",
                              "netlist: output spare_0_inv Y is connected to n10"]


def test_spare_report_fails_on_a_tie_net_reaching_logic(tmp_path):
    final = spare_design()
    final["nets"]["in_a"].remove(("_20_", "A"))
    final["nets"]["spare_1_low"].append(("_20_", "A"))
    code, text = spare_report(tmp_path, final)
    assert code != 0
    assert failures(text) == ["ties: tie net spare_1_low also connects _20_ A",
                              "netlist: tie net spare_1_low also connects _20_ A"]


def test_spare_report_fails_with_too_few_spares(tmp_path):
    # Six spares among eight placed cells, so the two tie cells must not count
    code, text = spare_report(tmp_path, fraction=0.8)
    assert code != 0 and failures(text) == ["count: 6 spares are 75.00% of 8 placed cells, 80.00% needed"]


def test_spare_report_fails_on_a_cell_beyond_the_radius(tmp_path):
    final = spare_design()
    final["cells"]["_22_"][1:3] = [25.542, 10.26]
    code, text = spare_report(tmp_path, final)
    assert code != 0
    # Cell centre (25.704, 10.395), centre of group 1 (25.711, 5.130)
    assert failures(text) == ["distance: _22_ is 5.265 um from the nearest group centre, over 5 um"]
    assert "cells over the radius 1" in text


def test_spare_report_fails_on_a_moved_frozen_pin(tmp_path):
    final = spare_design()
    final["pins"]["in_a"][2] = 12.0
    code, text = spare_report(tmp_path, final)
    assert code != 0
    assert failures(text) == ["frozen: pin in_a moved from (0.000, 10.000) N FIXED to (0.000, 12.000) N FIXED"]


def test_spare_report_fails_on_a_new_pin(tmp_path):
    final = spare_design()
    final["pins"]["spare_out"] = ["OUTPUT", 40.0, 20.0]
    code, text = spare_report(tmp_path, final)
    assert code != 0 and failures(text) == ["frozen: pin spare_out is new"]


def test_spare_report_fails_on_a_moved_block(tmp_path):
    final = spare_design()
    final["cells"]["u_store"][1] = 30.5
    code, text = spare_report(tmp_path, final)
    assert code != 0
    assert failures(text) == ["frozen: block u_store is fakeregfile_64x64 at (30.500, 2.000) N FIXED, "
                              "was fakeregfile_64x64 at (30.000, 2.000) N FIXED"]


def test_spare_report_fails_on_a_changed_outline(tmp_path):
    frozen = spare_design()
    frozen["die"] = (40.0, 30.0)
    code, text = spare_report(tmp_path, frozen=frozen)
    assert code != 0 and failures(text) == ["frozen: die area 0 0 40 32 um, 0 0 40 30 um in the frozen DEF"]


def test_spare_report_fails_without_flow_home(tmp_path):
    environment = {name: value for name, value in os.environ.items() if name != "FLOW_HOME"}
    code, text = spare_report(tmp_path, environment=environment)
    assert code != 0 and failures(text) == ["FLOW_HOME is not set, so the cell LEFs cannot be found"]


def test_spare_report_fails_on_a_cut_def(tmp_path):
    final = write_level(tmp_path) / "final.def"
    final.write_text(final.read_text().split("END NETS")[0])
    code, text = run_report(tmp_path)
    assert code != 0 and failures(text) == [f"{final}: NETS has no END"]


# USED SPARES
# A metal-only change puts group 0's inverter between _10_ and _11_.
def metal_change():
    final = spare_design()
    final["nets"]["spare_0_low"].remove(("spare_0_inv", "A"))
    final["nets"]["n10"] = [("_10_", "Y"), ("spare_0_inv", "A")]
    final["nets"]["n11"] = [("spare_0_inv", "Y"), ("_11_", "A")]
    return final


def test_spare_report_passes_a_used_spare(tmp_path):
    # Only the used line carries a mark, so unmarked lines must read as free.
    code, text = spare_report(tmp_path, metal_change(), marks={"spare_0_inv": "used", "spare_1_inv": "free"})
    assert code == 0, text
    assert "INVx1_ASAP7_75t_R             2      2      1      1" in text
    assert "used by the change 1, left 5" in text
    assert "at their place, orientation and master 7 of 7, 1 used spares not checked" in text
    row = next(line.split() for line in text.splitlines() if line.startswith("  spare_0_inv "))
    assert row[:4] == ["spare_0_inv", "INVx1_ASAP7_75t_R", "0", "2"] and float(row[4]) < 2.0


def test_spare_report_fails_on_a_wired_spare_marked_free(tmp_path):
    code, text = spare_report(tmp_path, metal_change(), marks={"spare_0_inv": "free"})
    assert code != 0
    assert "ties: spare_0_inv A is on n10, which no spare tie cell drives" in failures(text)
    assert "ties: output spare_0_inv Y is connected to n11" in failures(text)


def test_spare_report_fails_on_a_used_spare_left_tied(tmp_path):
    code, text = spare_report(tmp_path, marks={"spare_0_inv": "used"})
    assert code != 0
    assert failures(text) == ["used: spare_0_inv is marked used but is on no net outside its tie net"]


def test_spare_report_fails_on_an_unknown_mark(tmp_path):
    code, text = spare_report(tmp_path, metal_change(), marks={"spare_0_inv": "spent"})
    assert code != 0 and len(failures(text)) == 1
    assert failures(text)[0].endswith('spare_0_inv is marked "spent", not used or free')


# FLOP COUNT
def load_scan_shift():
    spec = importlib.util.spec_from_file_location("scan_shift", os.path.join(ROOT, "scripts", "scan_shift.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


scan_shift = load_scan_shift()


@pytest.fixture(scope="module")
def kit():
    return scan_shift.Liberty(), scan_shift.read_model_ports(scan_shift.kit_model_files())


# Two chained scan flops, a latch, a macro and one spare group
FLOP_NETLIST = [
    "SDFHx1_ASAP7_75t_R \\u_front.first_q  (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(link));",
    "SDFHx1_ASAP7_75t_R \\u_back.second_q  (.CLK(clk), .D(link), .SE(scan_en), .SI(link), .QN(scan_out[0]));",
    "DHLx1_ASAP7_75t_R u_hold_latch (.CLK(clk), .D(d), .Q(held));",
    "INVx1_ASAP7_75t_R u_inverter (.A(d), .Y(d_n));",
    "fakeregfile_64x64 \\u_channel.u_macro  (.rclk(clk), .wclk(clk));",
    "TIELOx1_ASAP7_75t_R spare_0_tie (.L(spare_0_low));",
    "INVx1_ASAP7_75t_R spare_0_inv (.A(spare_0_low));",
    "SDFHx1_ASAP7_75t_R spare_0_flop (.CLK(spare_0_low), .D(spare_0_low), .SE(spare_0_low), .SI(spare_0_low));",
]
SPARE_LINES = [
    "spare_0_tie TIELOx1_ASAP7_75t_R 0 5.000 5.000 4.860 4.860 R0",
    "spare_0_inv INVx1_ASAP7_75t_R 0 5.000 5.000 4.860 5.130 MX",
    "spare_0_flop SDFHx1_ASAP7_75t_R 0 5.000 5.000 5.022 5.130 MX",
]


def flop_count(tmp_path, kit, extra=(), chain=("u_front.first_q", "u_back.second_q"), spares=SPARE_LINES):
    netlist = tmp_path / "final.v"
    netlist.write_text("\n".join(
        ["module zfp_lane (clk, rst_n, scan_en, d, scan_in, scan_out);", " input clk;", " input rst_n;",
         " input scan_en;", " input d;", " input [0:0] scan_in;", " output [0:0] scan_out;"]
        + [f" {line}" for line in FLOP_NETLIST + list(extra)] + ["endmodule"]) + "\n")
    chains = tmp_path / "scan_chains.txt"
    chains.write_text(f"chain 0 clk scan_in[0] scan_out[0] {len(chain)}\n" + "".join(f"{flop}\n" for flop in chain)
                      + "end\n")
    spare_list = tmp_path / "reports" / "spares.txt"
    if spares is not None:
        spare_list.parent.mkdir()
        spare_list.write_text("\n".join(spares) + "\n")
    module = scan_shift.read_module(str(netlist), "zfp_lane")
    return scan_shift.count_flops("zfp_lane", module, scan_shift.read_chains(str(chains)), str(spare_list), *kit)


def test_flop_count_passes(tmp_path, kit):
    line, listing, problems = flop_count(tmp_path, kit)
    assert problems == [] and listing == []
    assert line == ("flops zfp_lane: 2 on chains, 0 on no chain, 0 kit exceptions, 1 spares off the chains "
                    "(3 spare cells listed)")


@pytest.mark.parametrize("cell", ["DFFHQNx1_ASAP7_75t_R", "DFFLQNx1_ASAP7_75t_L"])
def test_flop_count_fails_on_an_unchained_flop_with_a_scan_twin(tmp_path, kit, cell):
    line, listing, problems = flop_count(tmp_path, kit, [f"{cell} \\u_back.extra_q  (.CLK(clk), .D(d), .QN(q));"])
    assert "1 on no chain, 0 kit exceptions" in line
    assert listing == [f"  on no chain: u_back.extra_q {cell}"]
    assert problems == ["zfp_lane: 1 flops on no chain although their cells have a scan twin in the kit, "
                        "listed under the flop count"]


def test_flop_count_passes_an_unchained_reset_synchronizer(tmp_path, kit):
    synchronizer = ["DFFASRHQNx1_ASAP7_75t_R \\u_rst_sync/stage[0]$_DFF_PP1_  (.CLK(clk), .D(d), .SETN(d), "
                    ".RESETN(rst_n), .QN(sync_n));"]
    line, listing, problems = flop_count(tmp_path, kit, synchronizer)
    assert problems == [] and listing == []
    assert "2 on chains, 0 on no chain, 1 kit exceptions (DFFASRHQNx1 without scan twin: u_rst_sync/stage[0]" in line


def test_flop_count_fails_on_an_unlisted_flop_without_scan_twin(tmp_path, kit):
    other = ["DFFASRHQNx1_ASAP7_75t_R \\u_reset.sync_q[0]  (.CLK(clk), .D(d), .SETN(d), .RESETN(rst_n), "
             ".QN(sync_n));"]
    _, _, problems = flop_count(tmp_path, kit, other)
    assert len(problems) == 1 and "u_reset.sync_q[0] (DFFASRHQNx1) has no scan twin" in problems[0]
    assert "not a listed kit exception" in problems[0]


def test_flop_count_fails_on_a_spare_flop_on_a_chain(tmp_path, kit):
    line, _, problems = flop_count(tmp_path, kit, chain=("u_front.first_q", "spare_0_flop", "u_back.second_q"))
    assert problems == ["spare flop spare_0_flop is on chain 0"]
    assert "0 spares off the chains and 1 on a chain" in line


def test_flop_count_fails_on_a_spare_missing_from_the_netlist(tmp_path, kit):
    spares = SPARE_LINES + ["spare_1_flop SDFHx1_ASAP7_75t_R 1 25.000 5.000 25.002 5.130 MX"]
    _, _, problems = flop_count(tmp_path, kit, spares=spares)
    assert problems == [f"spare spare_1_flop of group 1 in {tmp_path / 'reports' / 'spares.txt'} is not in the "
                        "netlist"]


def test_flop_count_fails_on_a_spare_of_another_cell(tmp_path, kit):
    spares = SPARE_LINES[:2] + ["spare_0_flop SDFHx2_ASAP7_75t_R 0 5.000 5.000 5.022 5.130 MX"]
    _, _, problems = flop_count(tmp_path, kit, spares=spares)
    assert problems == [f"spare spare_0_flop is a SDFHx1_ASAP7_75t_R in the netlist, SDFHx2_ASAP7_75t_R in "
                        f"{tmp_path / 'reports' / 'spares.txt'}"]


def test_flop_count_fails_on_an_unlisted_spare_flop(tmp_path, kit):
    line, listing, problems = flop_count(tmp_path, kit, spares=None)
    assert "a level without spares" in line
    assert listing == ["  on no chain: spare_0_flop SDFHx1_ASAP7_75t_R"] and len(problems) == 1


def test_flop_count_fails_on_an_unreadable_spare_list(tmp_path, kit):
    with pytest.raises(scan_shift.CheckError, match=r"expected 'name master group cx cy x y orient \[used\|free\]'"):
        flop_count(tmp_path, kit, spares=["spare_0_flop SDFHx1_ASAP7_75t_R 0 5.000 5.000"])


def test_flop_count_passes_a_used_spare_flop_on_a_chain(tmp_path, kit):
    spares = SPARE_LINES[:2] + [SPARE_LINES[2] + " used"]
    line, listing, problems = flop_count(tmp_path, kit, chain=("u_front.first_q", "spare_0_flop", "u_back.second_q"),
                                         spares=spares)
    assert problems == [] and listing == []
    assert line == ("flops zfp_lane: 3 on chains, 0 on no chain, 0 kit exceptions, 0 spares off the chains "
                    "(3 spare cells listed, 1 used by a change)")


def test_flop_count_fails_on_a_used_spare_flop_on_no_chain(tmp_path, kit):
    spares = SPARE_LINES[:2] + [SPARE_LINES[2] + " used"]
    _, listing, problems = flop_count(tmp_path, kit, spares=spares)
    assert listing == ["  on no chain: spare_0_flop SDFHx1_ASAP7_75t_R"] and len(problems) == 1


def test_flop_count_fails_on_an_unknown_mark(tmp_path, kit):
    with pytest.raises(scan_shift.CheckError, match="orient \\[used\\|free\\]', got 'spare_0_flop"):
        flop_count(tmp_path, kit, spares=SPARE_LINES[:2] + [SPARE_LINES[2] + " spent"])


# PARTITION SEGMENTS OF THE TOP
TOP_CHAINS = ["chain 0 clk scan_in[0] scan_out[0] 4", "u_top.first_q", "latch scan_lockup_0_u_coord",
              "segment u_coord zfp_coord 0 2", "u_top.last_q", "end",
              "chain 1 ring_clk scan_in[1] scan_out[1] 2", "latch scan_lockup_1_u_coord",
              "segment u_coord zfp_coord 1 2", "end"]


def segment_chains(tmp_path, partition_chains, partitions=("zfp_coord",)):
    (tmp_path / "top.txt").write_text("\n".join(TOP_CHAINS) + "\n")
    (tmp_path / "coord.txt").write_text("".join(f"chain {index} clk scan_in[{index}] scan_out[{index}] {length}\n"
                                                + "".join(f"f{index}_{flop}\n" for flop in range(length)) + "end\n"
                                                for index, length in partition_chains))
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "segment_chains.py"), str(tmp_path / "top.txt"),
                             *[f"--partition={name}={tmp_path / 'coord.txt'}" for name in partitions],
                             "-o", str(tmp_path / "out.txt")], capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_segment_chains_count_a_longer_partition_chain(tmp_path):
    code, text = segment_chains(tmp_path, [(0, 4), (1, 2)])
    assert code == 0, text
    lines = (tmp_path / "out.txt").read_text().splitlines()
    assert lines[0] == "chain 0 clk scan_in[0] scan_out[0] 6" and lines[3] == "segment u_coord zfp_coord 0 4"
    assert lines[6:] == TOP_CHAINS[6:]
    chains = scan_shift.read_chains(str(tmp_path / "out.txt"))
    assert [chain["length"] for chain in chains] == [6, 2]


def test_segment_chains_fail_on_a_missing_partition_chain(tmp_path):
    code, text = segment_chains(tmp_path, [(0, 4)])
    assert code != 0 and "the chain file of zfp_coord has no chain 1" in text


def test_segment_chains_fail_without_the_partition(tmp_path):
    code, text = segment_chains(tmp_path, [(0, 2), (1, 2)], partitions=())
    assert code != 0 and "no chain file given for zfp_coord (u_coord)" in text

"""Each own sign-off script on small generated inputs: passing, missing its limit, and unreadable."""
import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def run(script, *args):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", script), *map(str, args)],
                            capture_output=True, text=True, cwd=ROOT, timeout=120)
    return result.returncode, result.stdout + result.stderr


# SLVT SHARE
def write_netlist(path, module, masters):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    lines = [f"module {module} (a);", " input a;"]
    for number, master in enumerate(masters):
        lines.append(f" {master} \\cell{number}$x  (.A(a));")
    lines += [" FILLER_ASAP7_75t_SL FILLER_1 ();", " TAPCELL_ASAP7_75t_SL TAP_1 ();", "endmodule"]
    open(path, "w").write("\n".join(lines) + "\n")


def slvt_build(tmp_path, top_masters):
    for level in ("zfp_lane", "zfp_coord"):
        write_netlist(tmp_path / level / "final.v", level, ["INVx1_ASAP7_75t_R"] * 3 + ["INVx1_ASAP7_75t_SL"])
    write_netlist(tmp_path / "zfp_top" / "final.v", "zfp_top", top_masters + ["zfp_lane", "zfp_coord"])
    return tmp_path


def test_slvt_passes_at_a_quarter(tmp_path):
    code, text = run("check_slvt.py", slvt_build(tmp_path, ["BUFx2_ASAP7_75t_R", "BUFx2_ASAP7_75t_L"]))
    assert code == 0, text
    assert "25.0%" in text


def test_slvt_fails_over_the_limit(tmp_path):
    code, text = run("check_slvt.py", slvt_build(tmp_path, ["BUFx2_ASAP7_75t_SL", "BUFx2_ASAP7_75t_R"]))
    assert code != 0
    assert "zfp_top: SLVT 1 of 2 cells" in text and "FAIL" in text


def test_slvt_fails_on_an_unknown_master(tmp_path):
    code, text = run("check_slvt.py", slvt_build(tmp_path, ["MYSTERY_CELL"]))
    assert code != 0 and "unknown master" in text


def test_slvt_fails_without_a_netlist(tmp_path):
    code, text = run("check_slvt.py", tmp_path)
    assert code != 0 and "no netlist" in text


# CHANNELS
def channel_build(tmp_path, gaps, drop=None):
    for name, width, height in (("zfp_lane", 66.528, 95.04), ("zfp_coord", 66.528, 44.28)):
        os.makedirs(tmp_path / name / "views", exist_ok=True)
        (tmp_path / name / "views" / f"{name}.lef").write_text(
            f"MACRO {name}\n  CLASS BLOCK ;\n  SIZE {width} BY {height} ;\nEND {name}\n")
    os.makedirs(tmp_path / "zfp_top", exist_ok=True)
    x = 6.48
    rows = []
    for index, (name, master) in enumerate((("u_lane0", "zfp_lane"), ("u_lane1", "zfp_lane"), ("u_coord", "zfp_coord"),
                                            ("u_lane2", "zfp_lane"), ("u_lane3", "zfp_lane"))):
        if name != drop:
            rows.append(f"    - {name} {master} + FIXED ( {round(x * 1000)} 37800 ) N ;")
        x += 66.528 + (gaps[index] if index < len(gaps) else 0)
    (tmp_path / "zfp_top" / "final.def").write_text(
        "VERSION 5.8 ;\nDESIGN zfp_top ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 377136 133920 ) ;\n"
        f"COMPONENTS {len(rows)} ;\n" + "\n".join(rows) + "\nEND COMPONENTS\nEND DESIGN\n")
    return tmp_path


def test_channels_pass_at_eight(tmp_path):
    code, text = run("check_channels.py", channel_build(tmp_path, [8.208] * 4))
    assert code == 0, text
    assert text.count("PASS") == 4


def test_channels_fail_when_wide(tmp_path):
    code, text = run("check_channels.py", channel_build(tmp_path, [8.208, 14.0, 8.208, 8.208]))
    assert code != 0
    assert "u_lane1 to u_coord: 14.000 um" in text and "FAIL" in text


def test_channels_fail_on_overlap(tmp_path):
    code, text = run("check_channels.py", channel_build(tmp_path, [-1.0, 8.0, 8.0, 8.0]))
    assert code != 0 and "-1.000 um" in text


def test_channels_fail_without_a_partition(tmp_path):
    code, text = run("check_channels.py", channel_build(tmp_path, [8.0] * 4, drop="u_coord"))
    assert code != 0 and "no partition instance u_coord" in text


# CLOCK FIGURES
def arrivals(path, clk, ring, tail="# end\n"):
    lines = ["# pin\tclock\tkind\tearly_ps\tlate_ps"]
    lines += [f"u_lane0/r{number}/CLK\tclk\tflop\t{value - 10}\t{value + 10}" for number, value in enumerate(clk)]
    lines += [f"u_coord/q{number}/CLK\tring_clk\tflop\t{value - 10}\t{value + 10}" for number, value in enumerate(ring)]
    lines.append("u_lane0/u_macro/clk\tclk\tmacro\t%s\t%s" % (clk[0] - 10, clk[0] + 10))
    lines.append("# unannotated_loaded 0 unannotated_free 3 missing 0")
    open(path, "w").write("\n".join(lines) + "\n" + tail)


def clock_reports(tmp_path, flat=(430, 440), ring=(500, 510), partition=(280, 290), tail="# end\n"):
    for corner in ("SS", "TT", "FF"):
        for mode in ("func", "shift"):
            arrivals(tmp_path / f"clock_zfp_top_{corner}_{mode}.tsv", flat, ring, tail)
    for level in ("zfp_lane", "zfp_coord"):
        arrivals(tmp_path / f"clock_{level}_SS_func.tsv", partition, partition)
    return ["clock_figures.py", "--reuse", "--out", tmp_path]


def test_clock_figures_pass(tmp_path):
    code, text = run(*clock_reports(tmp_path))
    assert code == 0, text


def test_clock_insertion_fails_past_590(tmp_path):
    code, text = run(*clock_reports(tmp_path, flat=(560, 600)))
    assert code != 0 and "clk insertion 600.0 ps" in text


def test_clock_skew_fails_past_100(tmp_path):
    code, text = run(*clock_reports(tmp_path, ring=(400, 520)))
    assert code != 0 and "ring_clk skew 120.0 ps" in text


def test_partition_window_fails(tmp_path):
    code, text = run(*clock_reports(tmp_path, partition=(300, 310)))
    assert code != 0 and "mean flop arrival 305.0 ps" in text


def test_clock_figures_fail_on_a_missing_arrival(tmp_path):
    command = clock_reports(tmp_path)
    with open(tmp_path / "clock_zfp_top_TT_shift.tsv", "a") as stream:
        stream.write("u_top/r9/CLK\tclk\tflop\t-\t-\n")
    code, text = run(*command)
    assert code != 0 and "no arrival at u_top/r9/CLK" in text


def spare_build(tmp_path, mark=""):
    folder = tmp_path / "build" / "zfp_lane" / "reports"
    folder.mkdir(parents=True)
    (folder / "spares.txt").write_text("spare_0_tie TIELOx1_ASAP7_75t_R 0 1.0 1.0 1.0 1.0 R0\n"
                                       f"spare_0_flop SDFHx1_ASAP7_75t_R 0 1.0 1.0 1.2 1.0 R0{mark}\n")
    top = tmp_path / "build" / "zfp_top"
    top.mkdir(parents=True)
    (top / "final.v").write_text("module zfp_top ();\n  zfp_lane u_lane0 (\n  );\nendmodule\n")
    return tmp_path / "build"


def spare_line(path, pin, clock="-", early="-", late="-"):
    text = open(path).read().replace("missing 0", "missing 1")
    open(path, "w").write(text.replace("# end\n", f"{pin}\t{clock}\tflop\t{early}\t{late}\n# end\n"))


def test_clock_figures_pass_a_listed_spare_flop_without_clock(tmp_path):
    command = clock_reports(tmp_path)
    build = spare_build(tmp_path)
    for corner in ("SS", "TT", "FF"):
        for mode in ("func", "shift"):
            spare_line(tmp_path / f"clock_zfp_top_{corner}_{mode}.tsv", "u_lane0/spare_0_flop/CLK")
    spare_line(tmp_path / "clock_zfp_lane_SS_func.tsv", "spare_0_flop/CLK")
    code, text = run(*command, build)
    assert code == 0, text


def test_clock_figures_pass_a_free_spare_flop_without_clock(tmp_path):
    command = clock_reports(tmp_path)
    build = spare_build(tmp_path, " free")
    for corner in ("SS", "TT", "FF"):
        for mode in ("func", "shift"):
            spare_line(tmp_path / f"clock_zfp_top_{corner}_{mode}.tsv", "u_lane0/spare_0_flop/CLK")
    spare_line(tmp_path / "clock_zfp_lane_SS_func.tsv", "spare_0_flop/CLK")
    code, text = run(*command, build)
    assert code == 0, text


def test_clock_figures_fail_on_a_used_spare_flop_without_clock(tmp_path):
    command = clock_reports(tmp_path)
    build = spare_build(tmp_path, " used")
    spare_line(tmp_path / "clock_zfp_top_SS_func.tsv", "u_lane0/spare_0_flop/CLK")
    code, text = run(*command, build)
    assert code != 0 and "no arrival at u_lane0/spare_0_flop/CLK" in text


def test_clock_figures_fail_on_a_badly_marked_spare(tmp_path):
    command = clock_reports(tmp_path)
    build = spare_build(tmp_path, " spent")
    code, text = run(*command, build)
    assert code != 0 and "unparsed line 'spare_0_flop" in text


def test_clock_figures_fail_on_a_clocked_spare_flop(tmp_path):
    command = clock_reports(tmp_path)
    build = spare_build(tmp_path)
    spare_line(tmp_path / "clock_zfp_top_SS_func.tsv", "u_lane0/spare_0_flop/CLK", "clk", "400", "410")
    code, text = run(*command, build)
    assert code != 0 and "spare flop pin u_lane0/spare_0_flop/CLK has a clock" in text


def test_clock_figures_fail_on_an_unlisted_flop_without_clock(tmp_path):
    command = clock_reports(tmp_path)
    spare_line(tmp_path / "clock_zfp_top_SS_func.tsv", "u_lane0/spare_0_flop/CLK")
    code, text = run(*command, tmp_path / "empty")
    assert code != 0 and "no arrival at u_lane0/spare_0_flop/CLK" in text


def test_clock_figures_fail_on_a_short_file(tmp_path):
    code, text = run(*clock_reports(tmp_path, tail=""))
    assert code != 0 and "cut short" in text


def test_clock_figures_fail_without_a_timer(tmp_path):
    build = slvt_build(tmp_path / "build", ["BUFx2_ASAP7_75t_R"])
    code, text = run("clock_figures.py", build, "--out", tmp_path / "out", "--timer", "no-such-timer")
    assert code != 0 and "not found" in text


# FLAT TIMING
def flat_reports(tmp_path, hold_ff=12.0, skip=None):
    for corner in ("SS", "TT", "FF"):
        for mode in ("func", "shift"):
            tag = f"{corner}_{mode}"
            hold = hold_ff if corner == "FF" else 20.0
            figures = {"setup_wns": 5.0, "setup_tns": 0.0, "hold_wns": hold, "hold_tns": min(hold, 0.0),
                       "setup_endpoints_failing": 0, "hold_endpoints_failing": int(hold < 0), "unannotated_loaded": 0}
            if f"timing_{tag}.txt" != skip:
                (tmp_path / f"timing_{tag}.txt").write_text(
                    "".join(f"FIGURE {name} {value}\n" for name, value in figures.items()))
            for side, slack in (("setup", 5.0), ("hold", hold)):
                (tmp_path / f"paths_{side}_{tag}.rpt").write_text(
                    "Startpoint: a\nEndpoint: b\nPath Group: clk\n"
                    f"  {slack:.1f}   slack ({'MET' if slack >= 0 else 'VIOLATED'})\n")
    rows = ["# instance\tport\tdirection\tclock\tlate_ps\tslack_ps\tcells"]
    for instance in ("u_lane0", "u_lane1", "u_lane2", "u_lane3", "u_coord"):
        rows.append(f"{instance}\tstp_valid\tinput\tclk\t900.0\t100.0\t{instance}/in1/A")
        rows.append(f"{instance}\tps_valid\toutput\tclk\t600.0\t300.0\t{instance}/out1/Y")
    for instance in ("u_lane0", "u_lane1", "u_lane2", "u_lane3", "u_coord"):
        rows += [f"# mean {instance} clk 430.0 3000", f"# mean {instance} ring_clk 510.0 170"]
    rows += ["# period clk 1017.25", "# period ring_clk 10000.0", "# end"]
    (tmp_path / "ports_SS_func.tsv").write_text("\n".join(rows) + "\n")
    return ["flat_timing.py", "--reuse", "--out", tmp_path]


def test_flat_timing_passes_and_writes_budgets(tmp_path):
    code, text = run(*flat_reports(tmp_path))
    assert code == 0, text
    # (900 - 430) / 1017.25 outside an input; 1017.25 + 430 - 30 - 900 outside an output
    assert "input stp_valid outside 0.462" in text
    assert "output ps_valid outside 0.508" in text
    # Half of each path's slack is added: (470 + 50) / 1017.25 and (517.25 + 150) / 1017.25, rounded up
    assert "0.52 * $clk_period}] [get_ports {stp_valid}]" in (tmp_path / "zfp_lane_budgets.sdc").read_text()
    assert "0.66 * $clk_period}] [get_ports {ps_valid}]" in (tmp_path / "zfp_lane_budgets.sdc").read_text()
    toml = (tmp_path / "zfp_lane_budgets.toml").read_text()
    assert 'name = "stp_valid"\ninput_pct = [0.0, 52.0]' in toml and 'name = "*"\ninput_pct = [0.0, 52.0]' in toml


def committed_budgets(folder, stp_valid, ps_valid):
    folder.mkdir()
    (folder / "zfp_lane_budgets.sdc").write_text(
        "# header\n"
        f"set_input_delay  {{*}}$clk_ref -max [expr {{{stp_valid:.2f} * $clk_period}}] [get_ports {{stp_valid}}]\n"
        f"set_output_delay {{*}}$clk_ref -max [expr {{{ps_valid:.2f} * $clk_period}}] [get_ports {{ps_valid}}]\n")
    (folder / "zfp_coord_budgets.sdc").write_text("# header\n")
    return ["--committed", folder]


def test_flat_timing_keeps_a_budget_that_still_holds(tmp_path):
    # stp_valid: 0.462 outside and 100 ps of slack, so 0.487 to 0.535 leaves each side a quarter of it
    code, text = run(*flat_reports(tmp_path), *committed_budgets(tmp_path / "committed", 0.50, 0.66))
    assert code == 0, text
    assert "budget 0.50 kept" in text and "zfp_lane 0 of 2 budgets new or moved" in text
    assert "0.50 * $clk_period}] [get_ports {stp_valid}]" in (tmp_path / "zfp_lane_budgets.sdc").read_text()


def test_flat_timing_moves_a_budget_that_leaves_one_side_short(tmp_path):
    code, text = run(*flat_reports(tmp_path), *committed_budgets(tmp_path / "committed", 0.55, 0.66))
    assert code == 0, text
    assert "budget 0.52 moved" in text and "zfp_lane 1 of 2 budgets new or moved" in text


def both_committed(folder, stp_valid, ps_valid):
    options = committed_budgets(folder, stp_valid, ps_valid)
    (folder / "zfp_coord_budgets.sdc").write_text((folder / "zfp_lane_budgets.sdc").read_text())
    return options


def test_flat_timing_holds_the_committed_budgets(tmp_path):
    code, text = run(*flat_reports(tmp_path), *both_committed(tmp_path / "committed", 0.50, 0.66), "--hold-committed")
    assert code == 0, text
    assert "zfp_lane committed budgets hold: 2 of 2 PASS" in text
    assert "zfp_coord committed budgets hold: 2 of 2 PASS" in text


def test_flat_timing_fails_a_committed_budget_that_no_longer_holds(tmp_path):
    # stp_valid: 0.462 outside, so a budget of 0.47 leaves the outside 8 ps of the path's 100
    code, text = run(*flat_reports(tmp_path), *both_committed(tmp_path / "committed", 0.47, 0.66), "--hold-committed")
    assert code != 0 and "zfp_lane committed budgets hold: 1 of 2 FAIL" in text and "flat timing FAIL" in text
    assert "hold zfp_lane input stp_valid budget 0.47: outside keeps 8.1 ps" in text


def test_flat_timing_holds_a_budget_whose_partition_part_is_short_of_a_quarter(tmp_path):
    # A budget of 0.55 leaves the lane 10.5 ps of the 100, its own layout's part
    code, text = run(*flat_reports(tmp_path), *both_committed(tmp_path / "committed", 0.55, 0.66), "--hold-committed")
    assert code == 0, text
    assert "the partition 10.5 ps of 100.0 ps" in text


def test_flat_timing_fails_to_hold_budgets_that_are_not_committed(tmp_path):
    code, text = run(*flat_reports(tmp_path), *committed_budgets(tmp_path / "committed", 0.50, 0.66), "--hold-committed")
    assert code != 0 and "needs the committed budgets of zfp_coord" in text


def test_flat_timing_fails_on_an_unparsed_committed_budget(tmp_path):
    folder = tmp_path / "committed"
    committed_budgets(folder, 0.50, 0.66)
    (folder / "zfp_lane_budgets.sdc").write_text("set_input_delay 0.5 [get_ports stp_valid]\n")
    code, text = run(*flat_reports(tmp_path), "--committed", folder)
    assert code != 0 and "unparsed budget line" in text


def test_flat_timing_fails_on_hold_at_ff(tmp_path):
    code, text = run(*flat_reports(tmp_path, hold_ff=-4.0))
    assert code != 0 and "FF func hold WNS -4.0 ps" in text and "FAIL" in text


def test_flat_timing_fails_without_a_corner(tmp_path):
    code, text = run(*flat_reports(tmp_path, skip="timing_TT_shift.txt"))
    assert code != 0 and "no timing summary" in text


# IR SUM
def ir_report(path, vdd, vss, figure=None, checks=True):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    items = []
    if vdd is not None:
        items.append({"name": "drop/VDD", "status": "pass", "text": f"{vdd:.5g} % (at most 5), 1 mV at x (0, 0)"})
    if vss is not None:
        items.append({"name": "drop/VSS", "status": "pass", "text": f"{vss:.5g} % (at most 5), 1 mV at x (0, 0)"})
    worst = figure if figure is not None else max(v for v in (vdd, vss, 0) if v is not None)
    report = {"checks": {"ir": {"status": "pass", "items": items,
                                "figures": {"ir_drop_pct": {"value": worst}}}} if checks else {}}
    open(path, "w").write(json.dumps(report))


def ir_runs(tmp_path, top=(2.0, 1.8), **changes):
    ir_report(tmp_path / "zfp_lane" / "report.json", 0.3, 0.25)
    ir_report(tmp_path / "zfp_coord" / "report.json", 0.4, 0.35, **changes)
    ir_report(tmp_path / "zfp_top" / "report.json", *top)
    return tmp_path


def test_ir_sum_passes(tmp_path):
    code, text = run("ir_sum.py", ir_runs(tmp_path))
    assert code == 0, text
    assert "VDD sum of levels 2.700%" in text


def test_ir_sum_fails_past_three(tmp_path):
    code, text = run("ir_sum.py", ir_runs(tmp_path, top=(2.4, 2.45)))
    assert code != 0 and "VSS sum of levels 3.050%" in text


def test_ir_sum_fails_past_the_top_share(tmp_path):
    code, text = run("ir_sum.py", ir_runs(tmp_path, top=(2.6, 1.0)))
    assert code != 0 and "VDD zfp_top 2.600% limit 2.5% FAIL" in text


@pytest.mark.parametrize("changes, message", [
    ({"vss": None}, "no drop for VSS"),
    ({"figure": 0.9}, "is not the worst rail"),
    ({"checks": False}, "no ir check"),
])
def test_ir_sum_fails_on_a_broken_report(tmp_path, changes, message):
    runs = tmp_path
    ir_report(runs / "zfp_lane" / "report.json", 0.3, 0.25)
    ir_report(runs / "zfp_top" / "report.json", 2.0, 1.8)
    arguments = {"vdd": 0.4, "vss": 0.35}
    arguments.update(changes)
    ir_report(runs / "zfp_coord" / "report.json", arguments.pop("vdd"), arguments.pop("vss"), **arguments)
    code, text = run("ir_sum.py", runs)
    assert code != 0 and message in text


def test_ir_sum_fails_without_a_run(tmp_path):
    ir_report(tmp_path / "zfp_lane" / "report.json", 0.3, 0.25)
    code, text = run("ir_sum.py", tmp_path)
    assert code != 0 and "no sign-off report" in text


# NEIGHBOR PORTS
def neighbor_reports(tmp_path, ss_earliest, ff_earliest, ss_inside=80.0):
    clock_reports(tmp_path, flat=(430, 440))
    for corner, earliest in (("SS", ss_earliest), ("FF", ff_earliest)):
        lines = [f"output\twt_data[{bit}]\t{earliest + bit:.1f}" for bit in range(4)]
        # required time: a capture flop at 430 ps, one period later, less 30 ps of uncertainty and 20 of setup
        lines += [f"input\tch_data[{bit}]\t{ss_inside - bit:.1f}\t1397.2" for bit in range(3)]
        open(tmp_path / f"neighbor_{corner}.tsv", "w").write("\n".join(lines) + "\n")
    return ["neighbor_ports.py", "--reuse", "--out", tmp_path]


def test_neighbor_ports_pass_when_outputs_change_late(tmp_path):
    code, text = run(*neighbor_reports(tmp_path, 620.0, 620.0))
    assert code == 0, text


def test_neighbor_ports_fail_on_an_early_output(tmp_path):
    code, text = run(*neighbor_reports(tmp_path, 560.0, 620.0))
    assert code != 0 and "SS neighbor clock 590.0 ps, earliest output wt_data[0] at 560.0 ps" in text


def test_neighbor_ports_fail_on_a_late_input(tmp_path):
    # 590 + 460 + 400 = 1450 ps against 1397.2 ps
    code, text = run(*neighbor_reports(tmp_path, 620.0, 620.0, ss_inside=400.0))
    assert code != 0 and "latest input ch_data[0] needs 400.0 ps inside by 1397.2 ps, setup slack -52.8 ps" in text


def test_neighbor_ports_fail_without_inputs(tmp_path):
    args = neighbor_reports(tmp_path, 620.0, 620.0)
    lines = [line for line in open(tmp_path / "neighbor_SS.tsv") if not line.startswith("input")]
    open(tmp_path / "neighbor_SS.tsv", "w").write("".join(lines))
    code, text = run(*args)
    assert code != 0 and "no input" in text


def test_neighbor_ports_fail_on_an_unreadable_line(tmp_path):
    args = neighbor_reports(tmp_path, 620.0, 620.0)
    open(tmp_path / "neighbor_FF.tsv", "a").write("garbage\n")
    code, text = run(*args)
    assert code != 0 and "cannot read" in text


# SCAN SHIFT
def store_netlist(path, module, macros, free=(), exit_hold=None):
    # Two scan flops form the chain, and the first one's output is every macro's write enable, held or free.
    # With exit_hold the enable is the first flop's own value, held by scan_en alone ("scan") or by scan_en or a
    # low rst_n ("reset").
    first = "first_n" if exit_hold else "enable"
    lines = [f"module {module} (clk, rst_n, ring_rst_n, scan_en, test_mode, scan_in, scan_out);",
             " input clk;", " input rst_n;", " input ring_rst_n;", " input scan_en;", " input test_mode;",
             " input [0:0] scan_in;", " output [0:0] scan_out;",
             " TIELOx1_ASAP7_75t_R low_tie (.L(low));", " TIEHIx1_ASAP7_75t_R high_tie (.H(high));",
             " INVx1_ASAP7_75t_R shift_inverter (.A(scan_en), .Y(scan_en_n));",
             " SDFHx1_ASAP7_75t_R \\u_control.first_q  (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[0]), "
             f".QN({first}));",
             f" SDFHx1_ASAP7_75t_R \\u_control.second_q  (.CLK(clk), .D(low), .SE(scan_en), .SI({first}), "
             ".QN(scan_out[0]));"]
    release = "scan_en_n"
    if exit_hold:
        lines.append(" INVx1_ASAP7_75t_R enable_inverter (.A(first_n), .Y(enable));")
    if exit_hold == "reset":
        release = "running"
        lines += [" INVx1_ASAP7_75t_R reset_inverter (.A(rst_n), .Y(reset));",
                  " NOR2x1_ASAP7_75t_R hold_gate (.A(scan_en), .B(reset), .Y(running));"]
    for number, (cell, name) in enumerate(macros):
        write = "enable" if name in free else f"held{number}"
        if name not in free:
            lines.append(f" AND2x2_ASAP7_75t_R hold{number} (.A(enable), .B({release}), .Y(held{number}));")
        if cell == "fakeregfile_64x64":
            lines.append(f" fakeregfile_64x64 \\{name}  (.rclk(clk), .wclk(clk), .ren_in(low), .wen_in({write}), "
                         f".raddr_in({{{', '.join(['low'] * 6)}}}), .waddr_in({{{', '.join(['low'] * 6)}}}), "
                         f".wdata_in({{{', '.join(['high'] * 64)}}}), .wmask_in({{{', '.join(['high'] * 64)}}}));")
        else:
            lines.append(f" fakeram7_128x64 \\{name}  (.clk(clk), .ce_in({write}), .we_in({write}), "
                         f".addr_in({{{', '.join(['low'] * 7)}}}), .wd_in({{{', '.join(['high'] * 64)}}}));")
    lines.append("endmodule")
    os.makedirs(os.path.dirname(path), exist_ok=True)
    open(path, "w").write("\n".join(lines) + "\n")
    chains = "chain 0 clk scan_in[0] scan_out[0] 2\nu_control.first_q\nu_control.second_q\nend\n"
    open(os.path.join(os.path.dirname(path), "scan_chains.txt"), "w").write(chains)


LANE_STORES = [("fakeregfile_64x64", "u_channel.u_macro"), ("fakeregfile_64x64", "u_residual.u_macro")]


def scan_lane(tmp_path, macros=LANE_STORES, free=(), exit_hold=None):
    netlist = tmp_path / "build" / "zfp_lane" / "final.v"
    store_netlist(netlist, "zfp_lane", macros, free, exit_hold)
    return run("scan_shift.py", "zfp_lane", "--build", tmp_path / "build", "--netlist", netlist,
               "--work", tmp_path / "work", "--timeout", 100, *(["--exit"] if exit_hold else []))


def test_scan_shift_passes_with_held_enables(tmp_path):
    code, text = scan_lane(tmp_path)
    assert code == 0, text
    assert "store zfp_lane: 2 macros, 128 words checked, 0 changed" in text


def test_scan_shift_fails_when_a_chain_flop_writes_a_macro(tmp_path):
    code, text = scan_lane(tmp_path, free=("u_channel.u_macro",))
    assert code != 0
    assert "store zfp_lane u_channel.u_macro fakeregfile_64x64 words 64 changed 1 FAIL" in text
    assert "store zfp_lane u_residual.u_macro fakeregfile_64x64 words 64 changed 0 PASS" in text
    assert "STORE MISMATCH u_channel.u_macro address 0 expected" in text and "seen ffffffffffffffff" in text


def test_scan_exit_fails_when_only_scan_en_holds_the_enables(tmp_path):
    code, text = scan_lane(tmp_path, exit_hold="scan")
    assert code != 0
    assert "store zfp_lane: 2 macros, 128 words checked, 0 changed" in text
    assert "exit zfp_lane: 2 of 2 chain registers at 1 when scan_en fell PASS" in text
    assert "exit zfp_lane u_channel.u_macro fakeregfile_64x64 words 64 changed 1 (1 since the shift) FAIL" in text
    assert "EXIT MISMATCH u_residual.u_macro address 0 expected" in text and "seen ffffffffffffffff" in text


def test_scan_exit_passes_when_reset_holds_the_enables_too(tmp_path):
    code, text = scan_lane(tmp_path, exit_hold="reset")
    assert code == 0, text
    assert "exit zfp_lane u_residual.u_macro fakeregfile_64x64 words 64 changed 0 (0 since the shift) PASS" in text
    assert "exit zfp_lane: 2 macros covered, 128 words checked, 0 changed" in text


def test_scan_shift_fails_without_every_macro(tmp_path):
    code, text = scan_lane(tmp_path, macros=LANE_STORES[:1])
    assert code != 0 and "1 macros found, zfp_lane holds 2" in text


COORD_STORES = [("fakeram7_128x64", f"u_output_buffer.g_ram[{number}].u_ram.u_macro") for number in (0, 1)]


def scan_top(tmp_path, free_coord=(), exit_holds=None):
    build = tmp_path / "build"
    lane_hold, coord_hold = exit_holds or (None, None)
    store_netlist(build / "zfp_lane" / "final.v", "zfp_lane", LANE_STORES, exit_hold=lane_hold)
    store_netlist(build / "zfp_coord" / "final.v", "zfp_coord", COORD_STORES, free_coord, coord_hold)
    order = [("u_lane0", "zfp_lane"), ("u_lane1", "zfp_lane"), ("u_coord", "zfp_coord"), ("u_lane2", "zfp_lane"),
             ("u_lane3", "zfp_lane")]
    lines = ["module zfp_top (clk, rst_n, ring_rst_n, scan_en, test_mode, scan_in, scan_out);", " input clk;",
             " input rst_n;", " input ring_rst_n;", " input scan_en;", " input test_mode;", " input [0:0] scan_in;",
             " output [0:0] scan_out;"]
    for position, (name, master) in enumerate(order):
        into = "scan_in[0]" if position == 0 else f"link{position}"
        out = "scan_out[0]" if position == len(order) - 1 else f"link{position + 1}"
        lines.append(f" {master} {name} (.clk(clk), .rst_n(rst_n), .ring_rst_n(ring_rst_n), .scan_en(scan_en), "
                     f".test_mode(test_mode), .scan_in({{{into}}}), .scan_out({{{out}}}));")
    lines.append("endmodule")
    (build / "zfp_top").mkdir()
    (build / "zfp_top" / "final.v").write_text("\n".join(lines) + "\n")
    (build / "zfp_top" / "scan_chains.txt").write_text(
        "chain 0 clk scan_in[0] scan_out[0] 10\n"
        + "".join(f"segment {name} {master} 0 2\n" for name, master in order) + "end\n")
    return run("scan_shift.py", "zfp_top", "--build", build, "--netlist", build / "zfp_top" / "final.v",
               "--work", tmp_path / "work", "--timeout", 100, *(["--exit"] if exit_holds else []))


def test_scan_shift_checks_every_macro_of_the_top(tmp_path):
    code, text = scan_top(tmp_path)
    assert code == 0, text
    assert "store zfp_top: 10 macros, 768 words checked, 0 changed" in text
    assert "store zfp_top u_lane3/u_residual.u_macro fakeregfile_64x64 words 64 changed 0 PASS" in text


def test_scan_shift_fails_on_a_partition_macro_written_at_the_top(tmp_path):
    code, text = scan_top(tmp_path, free_coord=("u_output_buffer.g_ram[1].u_ram.u_macro",))
    assert code != 0
    assert ("store zfp_top u_coord/u_output_buffer.g_ram[1].u_ram.u_macro fakeram7_128x64 words 128 changed 1 FAIL"
            in text)
    assert "store zfp_top: 10 macros, 768 words checked, 1 changed" in text


def test_scan_exit_reports_the_coordinator_as_not_covered(tmp_path):
    code, text = scan_top(tmp_path, exit_holds=("reset", "scan"))
    assert code == 0, text
    assert "exit zfp_top: 10 of 10 chain registers at 1 when scan_en fell PASS" in text
    assert ("exit zfp_top u_coord/u_output_buffer.g_ram[1].u_ram.u_macro fakeram7_128x64 words 128 changed 1 "
            "(1 since the shift) not covered" in text)
    assert "exit zfp_top: 8 macros covered, 512 words checked, 0 changed" in text
    assert "exit zfp_top: 2 macros not covered, 256 words checked, 2 changed" in text


def test_scan_exit_fails_on_a_lane_store_written_at_the_top(tmp_path):
    code, text = scan_top(tmp_path, exit_holds=("scan", "reset"))
    assert code != 0
    assert ("exit zfp_top u_lane2/u_channel.u_macro fakeregfile_64x64 words 64 changed 1 (1 since the shift) FAIL"
            in text)
    assert "exit zfp_top: 8 macros covered, 512 words checked, 8 changed" in text


# TREE MEANS OF A REBUILT PARTITION
def write_tree(path, ss_mean, ff_mean, skew=10.0, extra=""):
    path.write_text(
        f"TREE clk      SS  flops   3386 pins  mean  {ss_mean:.1f}  min  277.6  max  294.5  skew  {skew:.1f} ps\n"
        "TREE clk      SS  macros     4 pins  mean  292.1  min  287.5  max  296.6  skew   9.1 ps\n"
        f"TREE clk      FF  flops   3386 pins  mean  {ff_mean:.1f}  min  152.2  max  161.8  skew   9.6 ps\n" + extra)
    return path


def tree_run(tmp_path, ss_mean, ff_mean, **kwargs):
    reference = write_tree(tmp_path / "reference.rpt", 288.3, 157.0)
    tree = write_tree(tmp_path / "tree.rpt", ss_mean, ff_mean, **kwargs)
    return run("check_tree_means.py", "--tree", tree, "--reference", reference)


def test_tree_means_pass_within_five(tmp_path):
    code, text = tree_run(tmp_path, 284.0, 157.0)
    assert code == 0, text
    assert "-4.3" in text


def test_tree_means_fail_on_a_shift_at_ff(tmp_path):
    code, text = tree_run(tmp_path, 288.0, 150.5)
    assert code != 0 and "clk at FF: flops mean moved -6.5 ps" in text


def test_tree_means_fail_on_skew(tmp_path):
    code, text = tree_run(tmp_path, 288.0, 157.0, skew=36.0)
    assert code != 0 and "skew 36.0 ps over 35" in text


def test_tree_means_fail_on_an_unparsed_line(tmp_path):
    code, text = tree_run(tmp_path, 288.0, 157.0, extra="TREE clk SS flops broken\n")
    assert code != 0 and "unparsed line" in text


def test_tree_means_fail_without_a_report(tmp_path):
    reference = write_tree(tmp_path / "reference.rpt", 288.3, 157.0)
    code, text = run("check_tree_means.py", "--tree", tmp_path / "none.rpt", "--reference", reference)
    assert code != 0 and "cannot read" in text


# POWER BREAKDOWN
def power_run(folder, with_activity=True, broken=False):
    (folder / "power").mkdir(parents=True)
    (folder / "activity").mkdir()
    figures = {name: 1.0 for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                                      "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                                      "macro_power_mw")}
    (folder / "report.json").write_text(json.dumps({"figures": figures}))
    (folder / "power" / "instances.tsv").write_text(
        "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"
        "u_store.u_macro\tfakeregfile_64x64\t0.001\t0.0\t0.0\t0.001\n")
    if with_activity:
        lines = ['set "::so::activity(u_store.u_macro.rclk)" {1.9661e+08 0.05}',
                 'set "::so::activity(u_store.u_macro.wclk)" {1.9661e+08 0.05}',
                 'set "::so::activity(u_store.u_macro.ren_in)" {1e+07 0.08}',
                 'set "::so::activity(u_store.u_macro.wen_in)" {1e+07 0.04}',
                 "foreach {objects setter} {} {}"]
        if broken:
            lines.append('set "::so::activity(u_store.u_macro.ren_in)" {broken}')
        (folder / "activity" / "activity.tcl").write_text("\n".join(lines) + "\n")
    return folder


def test_power_breakdown_gives_the_clock_pins_share(tmp_path):
    code, text = run("power_breakdown.py", "--run", "R0", "--level", f"zfp_lane={power_run(tmp_path / 'lane')}")
    assert code == 0, text
    assert "10.0%" in text and "0.53" in text


def test_power_breakdown_fails_without_activity(tmp_path):
    folder = power_run(tmp_path / "lane", with_activity=False)
    code, text = run("power_breakdown.py", "--run", "R0", "--level", f"zfp_lane={folder}")
    assert code != 0 and "no activity/activity.tcl" in text


def test_power_breakdown_fails_on_an_unparsed_line(tmp_path):
    folder = power_run(tmp_path / "lane", broken=True)
    code, text = run("power_breakdown.py", "--run", "R0", "--level", f"zfp_lane={folder}")
    assert code != 0 and "unparsed line" in text


def write_arrivals(path, ss_ns, ff_ns):
    path.write_text(json.dumps({"figures": {"clock_arrival_clk_func_SS_ns": ss_ns, "clock_arrival_clk_func_FF_ns": ff_ns}}))
    return path


def test_tree_means_hold_the_port_registers(tmp_path):
    reference = write_arrivals(tmp_path / "old.json", 0.2910, 0.1589)
    code, text = run("check_tree_means.py", "--report", write_arrivals(tmp_path / "new.json", 0.2880, 0.1570),
                     "--reference-report", reference)
    assert code == 0, text
    code, text = run("check_tree_means.py", "--report", write_arrivals(tmp_path / "late.json", 0.2970, 0.1570),
                     "--reference-report", reference)
    assert code != 0 and "port registers mean moved +6.0 ps" in text


def test_tree_means_fail_without_an_arrival_figure(tmp_path):
    (tmp_path / "empty.json").write_text(json.dumps({"figures": {}}))
    reference = write_arrivals(tmp_path / "old.json", 0.2910, 0.1589)
    code, text = run("check_tree_means.py", "--report", tmp_path / "empty.json", "--reference-report", reference)
    assert code != 0 and "no clock_arrival_clk_func figure" in text

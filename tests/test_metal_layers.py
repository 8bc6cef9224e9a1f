import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "metal_layers.py"

REPORT = "pins moved (2)\nnets rewired (2): net_a net_b\nrouting violations 0\n"

DEF = """VERSION 5.8 ;
NETS 3 ;
    - net_a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 100 200 ) ( 300 * )
      NEW M3 ( 300 200 ) ( * 400 )
      NEW M2 ( 300 200 ) VIA23 ;
    - net_b ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED M4 ( 100 200 ) ( 300 * ) ;
    - net_c ( u5 Y ) ( u6 A ) + USE SIGNAL
      + ROUTED M7 ( 100 200 ) ( 300 * ) ;
END NETS
"""


def run(tmp_path, report=REPORT, design=DEF):
    (tmp_path / "metal_eco.rpt").write_text(report)
    (tmp_path / "final.def").write_text(design)
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "metal_eco.rpt"), str(tmp_path / "final.def")],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_layers_of_rewired_nets(tmp_path):
    code, text = run(tmp_path)
    assert code == 0, text
    assert "layers routed by the rewired nets: M2 M3 M4; vias: VIA23" in text
    assert (tmp_path / "metal_eco.rpt").read_text().count("layers routed") == 1


def test_second_run_replaces_the_line(tmp_path):
    run(tmp_path)
    code, _ = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "metal_eco.rpt"), str(tmp_path / "final.def")],
                             capture_output=True, text=True).returncode, None
    assert code == 0
    assert (tmp_path / "metal_eco.rpt").read_text().count("layers routed") == 1


def test_rewired_net_missing_from_def_fails(tmp_path):
    code, text = run(tmp_path, report=REPORT.replace("net_b", "net_x"))
    assert code != 0 and "net_x" in text


def test_report_without_rewired_nets_fails(tmp_path):
    code, text = run(tmp_path, report="pins moved (0)\n")
    assert code != 0 and "no line of rewired nets" in text


def test_count_and_names_disagree_fails(tmp_path):
    code, text = run(tmp_path, report=REPORT.replace("(2): net_a", "(3): net_a"))
    assert code != 0 and "counts 3" in text


def test_def_without_nets_fails(tmp_path):
    code, text = run(tmp_path, design="VERSION 5.8 ;\n")
    assert code != 0 and "no NETS section" in text

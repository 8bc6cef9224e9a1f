import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

HEAD = [
    "# block zfp_lane stage 3_place corner SS clk 904.22 ps",
    "# failing endpoints in other groups: 0",
    "# endpoint\tstartpoint\tslack\tdata\tcell\twire\tstages\tinstances",
]
ROWS = [
    "u_inner.prod_ir[26]$_DFF_P_/D\tu_inner.v_for_im[1]$_DFF_P_/QN\t-90.8\t920.5\t916.5\t4.0\t22\t"
    "u_inner.v_for_im[1]$_DFF_P_ _33954_ u_inner.prod_ir[26]$_DFF_P_",
    "u_update.step_re[3]$_DFF_P_/D\tu_update.prod_ii[0]$_DFF_P_/QN\t-87.3\t900.0\t890.0\t10.0\t23\t"
    "u_update.prod_ii[0]$_DFF_P_ _26469_ u_update.step_re[3]$_DFF_P_",
    "ps_data[46]\tps_data[46]$_DFFE_PP_/QN\t-5.0\t300.0\t280.0\t20.0\t2\tps_data[46]$_DFFE_PP_ _20986_",
    "u_step_gate.u_icg/ENA\tgate_enable$_SDFF_PP1_/QN\t-2.0\t100.0\t90.0\t10.0\t2\tgate_enable$_SDFF_PP1_ _100_ "
    "u_step_gate.u_icg",
    "u_inner.v_for_re[0]$_DFF_P_/D\tu_residual.u_macro/rdata_out[0]\t-1.5\t500.0\t495.0\t5.0\t4\t"
    "u_residual.u_macro _200_ u_inner.v_for_re[0]$_DFF_P_",
    "u_norm.sum[3][7]$_DFFE_PP_/D\tu_norm.power_addr[2]$_DFF_P_/QN\t-48.8\t850.0\t845.0\t5.0\t20\t"
    "u_norm.power_addr[2]$_DFF_P_ _300_ u_norm.sum[3][7]$_DFFE_PP_",
    "h_for_re[0]$_DFF_P_/D\tchw_data_q[1]$_DFF_P_/QN\t-3.0\t850.0\t845.0\t5.0\t20\t"
    "chw_data_q[1]$_DFF_P_ _301_ h_for_re[0]$_DFF_P_",
]


def run(tmp_path, lines, *options):
    table = tmp_path / "zfp_lane.tsv"
    table.write_text("\n".join(lines) + "\n")
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "path_classes.py"), str(table), *options],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def row_of(text, name):
    return next(line.split() for line in text.splitlines() if line.strip().startswith(name))


def test_bins_every_endpoint(tmp_path):
    code, text = run(tmp_path, HEAD + ROWS + ["# end"], "--rst", tmp_path / "classes.rst")
    assert code == 0, text
    assert "7 failing endpoints" in text
    assert row_of(text, "MAC multipliers")[2:6] == ["1", "-90.8", "22", "/"]
    assert row_of(text, "error scaling and gain")[4] == "1"
    assert row_of(text, "loop crossings")[2] == "1"
    assert row_of(text, "clock-gate enables")[2] == "1"
    assert row_of(text, "macro read data")[3] == "1"
    assert row_of(text, "norm accumulation")[2] == "1"
    assert row_of(text, "other")[1] == "1"
    assert "chw_data_q[] -> h_for_re[]" in text
    assert "stream paths" not in text
    assert "   * - MAC multipliers" in (tmp_path / "classes.rst").read_text()


def test_fails_when_cut_short(tmp_path):
    code, text = run(tmp_path, HEAD + ROWS[:3])
    assert code == 1
    assert "no '# end'" in text


def test_fails_on_an_unparsed_line(tmp_path):
    code, text = run(tmp_path, HEAD + ROWS[:2] + ["u_inner.acc_re[0]$_DFF_P_/D\tslack -3.0"] + ROWS[2:] + ["# end"])
    assert code == 1
    assert "unparsed line" in text


def test_fails_without_a_table(tmp_path):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "path_classes.py"),
                             str(tmp_path / "missing.tsv")], capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "cannot read" in result.stderr

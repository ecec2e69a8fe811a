import importlib.util
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "path_classes.py"
spec = importlib.util.spec_from_file_location("path_classes", SCRIPT)
path_classes = importlib.util.module_from_spec(spec)
spec.loader.exec_module(path_classes)

PRODUCT = "u_covariance.g_value[0].g_term[0].u_product"

# start, end, role in setup, role in hold
PATHS = [
    ("ing_data[3]", "u_ingress.u_writer.data_q[3]$_DFF_PP0_/D", "setup", "hold"),
    ("u_ingress.u_reader.beat_data[1]$_DFF_PP0_/Q", f"{PRODUCT}.high_part[1]$_DFF_P_/D", "setup", "hold"),
    ("u_ingress.u_fifo.g_entry[0].entry[1]$_DFF_P_/Q", "u_ingress.u_reader.read_gray[0]$_DFF_P_/D", "setup", None),
    (f"{PRODUCT}.high_part[1]$_DFF_P_/Q", f"{PRODUCT}.product[2]$_DFF_P_/D", "setup", "hold"),
    (f"{PRODUCT}.product[0]$_DFF_P_/Q", "u_covariance.g_value[0].u_sum.value[1]$_DFF_P_/D", "setup", "hold"),
    ("u_map.u_bank_0.u_macro/dout0[1]", "u_map.u_bank_0.rdata0[1]$_DFF_P_/D", "setup", "hold"),
    ("u_tracker.u_metrics.rdata1[0]$_DFF_P_/Q", "u_tracker.u_acs.best_metric[0]$_DFFE_PP1P_/D", "setup", "hold"),
    ("ahb_hwdata[1]", "u_regs.cfg_groups[1]$_DFFE_PP0P_/D", "setup", "hold"),
    ("u_regs.ahb_hrdata[1]$_DFFE_PN0P_/Q", "ahb_hrdata[1]", "output setup", "output hold"),
    ("ssb_slot[1]", "u_alignment.u_link.held$_DFF_PP0_/D", "setup", "hold"),
    ("u_alignment.u_link.ssb_ready$_DFF_PP0_/Q", "ssb_ready", "output setup", "output hold"),
    ("rpt_ready", "u_report.rpt_valid$_DFF_PP0_/D", "setup", "hold"),
    ("u_report.rpt_data[1]$_DFFE_PP0P_/Q", "rpt_data[1]", "output setup", "output hold"),
    ("scan_in[0]", "u_regs.cfg_groups[0]$_DFFE_PP0P_/SCD", "setup", "hold"),
    ("u_regs.cfg_groups[0]$_DFFE_PP0P_/Q", "u_regs.cfg_groups[1]$_DFFE_PP0P_/SCD", "setup", "hold"),
]

SINKS = [("clk_w", "u_ingress.u_fifo.g_entry[0].entry[1]$_DFF_P_/CLK"),
         ("hclk", "u_ingress.u_reader.read_gray[0]$_DFF_P_/CLK")]


def write_run(folder, leave_out=()):
    for mode in ("func_w", "func_n", "scan_shift"):
        for corner in path_classes.CORNERS.values():
            rows = []
            for start, end, setup, hold in PATHS:
                if any(part in start for part in leave_out):
                    continue
                rows.append(f"slack\tmax\t{setup}\t0\t0.5\t{end}\t{start}")
                if hold:
                    rows.append(f"slack\tmin\t{hold}\t0\t0.1\t{end}\t{start}")
            rows.extend(f"sink\t{clock}\t{pin}\t3.0" for clock, pin in SINKS)
            target = folder / "timing" / mode / corner
            target.mkdir(parents=True)
            (target / "sta.tsv").write_text("\n".join(rows) + "\n")


def run(folder, monkeypatch):
    monkeypatch.setattr(sys, "argv", ["path_classes.py", str(folder)])
    path_classes.main()


def test_every_class_found(tmp_path, monkeypatch, capsys):
    write_run(tmp_path)
    run(tmp_path, monkeypatch)
    printed = capsys.readouterr().out
    assert "classes without a path: 0" in printed
    assert "fifo crossings" in printed


def test_missing_class_fails(tmp_path, monkeypatch, capsys):
    write_run(tmp_path, leave_out=("u_macro",))
    with pytest.raises(SystemExit) as exit_info:
        run(tmp_path, monkeypatch)
    assert exit_info.value.code == 1
    assert "func_w setup ss: sram read" in capsys.readouterr().out


def test_missing_report_fails(tmp_path, monkeypatch):
    with pytest.raises(SystemExit, match="no timing facts"):
        run(tmp_path, monkeypatch)


REPORT = """Startpoint: u_a (rising edge-triggered flip-flop clocked by hclk)
Endpoint: u_b (rising edge-triggered flip-flop clocked by hclk)
    Delay      Time   Description
   0.0000    0.0000   clock hclk (rise edge)
   3.0000    3.0000 ^ u_a/CLK (sky130_fd_sc_hd__dfxtp_1)
   0.5000    3.5000 ^ u_a/Q (sky130_fd_sc_hd__dfxtp_1)
   0.3000    3.8000 v _1_/Y (sky130_fd_sc_hd__nand2_1)
   0.3000    4.1000 ^ _2_/Y (sky130_fd_sc_hd__inv_1)
   0.0100    4.1100 ^ u_b/D (sky130_fd_sc_hd__dfxtp_1)
             4.1100   data arrival time
  10.0000   10.0000   clock hclk (rise edge)
             9.0000   data required time
             4.8900   slack (MET)
"""


def test_report_depth_and_edges():
    detail = path_classes.parse_report(REPORT, "u_b/D")
    assert detail["slack"] == pytest.approx(4.89)
    assert detail["depth"] == 2
    assert detail["clock_to_out"] == pytest.approx(0.5)
    assert detail["launch"] == ("hclk", 0.0, "rise")
    assert detail["capture"] == ("hclk", 10.0, "rise")

"""The utilization check on small made-up layouts: it passes a good one and fails each bad input."""

import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "check_utilization.py"

LEF = """MACRO sky130_fd_sc_hd__inv_1
  SIZE 1.38 BY 2.72 ;
END sky130_fd_sc_hd__inv_1
MACRO sky130_fd_sc_hd__tapvpwrvgnd_1
  SIZE 0.46 BY 2.72 ;
END sky130_fd_sc_hd__tapvpwrvgnd_1
MACRO sky130_fd_sc_hd__fill_8
  SIZE 3.68 BY 2.72 ;
END sky130_fd_sc_hd__fill_8
MACRO sky130_sram_test
  SIZE 50 BY 50 ;
END sky130_sram_test
"""

# a 100 x 100 um core: one sram of 2,500 um2 and inverters of 3.7536 um2 each
CONFIG = "export CORE_AREA = 0 0 100 100\n"


def components(counts):
    lines = []
    for master, count in counts.items():
        for index in range(count):
            lines.append(f"- {master.split('__')[-1]}_{index} {master} + PLACED ( 0 0 ) N ;")
    return f"COMPONENTS {len(lines)} ;\n" + "\n".join(lines) + "\nEND COMPONENTS\n"


def run(tmp_path, floorplan, final, config=CONFIG, pending=None):
    (tmp_path / "cells.lef").write_text(LEF)
    (tmp_path / "config.mk").write_text(config)
    (tmp_path / "floorplan.def").write_text(floorplan)
    (tmp_path / "final.def").write_text(final)
    command = [sys.executable, str(SCRIPT), "--floorplan", str(tmp_path / "floorplan.def"),
               "--final", str(tmp_path / "final.def"), "--config", str(tmp_path / "config.mk"),
               "--lef", str(tmp_path / "cells.lef")]
    if pending is not None:
        (tmp_path / "pending").write_text(pending)
        command += ["--pending", str(tmp_path / "pending")]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# 820 inverters: (3,078 + 2,500) / 10,000 = 55.8% at the start
START = {"sky130_sram_test": 1, "sky130_fd_sc_hd__inv_1": 820, "sky130_fd_sc_hd__tapvpwrvgnd_1": 40}


def final(inverters, fillers=100):
    return components({"sky130_sram_test": 1, "sky130_fd_sc_hd__inv_1": inverters,
                       "sky130_fd_sc_hd__tapvpwrvgnd_1": 40, "sky130_fd_sc_hd__fill_8": fillers})


def test_good_layout_passes(tmp_path):
    code, out = run(tmp_path, components(START), final(1100))
    assert code == 0, out
    assert "utilization check: pass" in out


def test_final_over_limit_fails(tmp_path):
    code, out = run(tmp_path, components(START), final(1200))
    assert code == 1
    assert "final utilization" in out


def test_start_off_target_fails(tmp_path):
    code, out = run(tmp_path, components({**START, "sky130_fd_sc_hd__inv_1": 700}), final(1100))
    assert code == 1
    assert "starting utilization" in out


def test_unknown_master_fails(tmp_path):
    code, out = run(tmp_path, components({**START, "sky130_fd_sc_hd__nand2_1": 1}), final(1100))
    assert code == 1
    assert "no LEF size" in out


def test_unparsed_component_fails(tmp_path):
    bad = components(START).replace("- inv_1_3 sky130_fd_sc_hd__inv_1", "-inv_1_3")
    code, out = run(tmp_path, bad, final(1100))
    assert code != 0
    assert "unparsed component" in out


def test_count_mismatch_fails(tmp_path):
    bad = components(START).replace("COMPONENTS 861 ;", "COMPONENTS 862 ;")
    code, out = run(tmp_path, bad, final(1100))
    assert code != 0


def test_missing_section_fails(tmp_path):
    code, out = run(tmp_path, components(START), "DESIGN x ;\nEND DESIGN\n")
    assert code != 0


def test_missing_core_fails(tmp_path):
    code, out = run(tmp_path, components(START), final(1100), config="export DIE_AREA = 0 0 1 1\n")
    assert code != 0


def test_layout_without_fillers_fails(tmp_path):
    code, out = run(tmp_path, components(START), final(1100, fillers=0))
    assert code == 1
    assert "no filler cells" in out


def test_start_off_target_listed_passes(tmp_path):
    code, out = run(tmp_path, components({**START, "sky130_fd_sc_hd__inv_1": 700}), final(1100),
                    pending="starting_utilization  listed for the test\n")
    assert code == 0, out
    assert "LISTED starting utilization" in out


def test_start_listed_other_key_fails(tmp_path):
    code, out = run(tmp_path, components({**START, "sky130_fd_sc_hd__inv_1": 700}), final(1100),
                    pending="clock_insertion  another miss\n")
    assert code != 0, out


def test_listed_start_leaves_final_check(tmp_path):
    code, out = run(tmp_path, components(START), final(1200), pending="starting_utilization  listed\n")
    assert code != 0, out

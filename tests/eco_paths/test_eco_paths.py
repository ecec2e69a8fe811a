import importlib.util
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "eco_paths.py"
spec = importlib.util.spec_from_file_location("eco_paths", SCRIPT)
eco_paths = importlib.util.module_from_spec(spec)
spec.loader.exec_module(eco_paths)

HEADER = "# worst paths\n# pin\tsetup\thold\tsetup endpoint\thold endpoint\n"


def write_run(folder, rows, leave_out=()):
    for mode in eco_paths.MODES:
        for corner in eco_paths.CORNERS:
            if (mode, corner) in leave_out:
                continue
            (folder / f"{mode}_{corner}.tsv").write_text(HEADER + "".join(row + "\n" for row in rows))


GOOD = [
    "spare_a/Y\t0.0381\t2.6472\tr1/D\tr2/D",
    "spare_b/X\t1.3138\t0.5795\tr3/D\tr4/D",
    "spare_tie/HI\tconstant\tconstant\t-\t-",
]


def test_worst_of_each_side(tmp_path):
    write_run(tmp_path, GOOD)
    assert eco_paths.main(["eco_paths.py", str(tmp_path)]) == 0
    lines = [line for line in (tmp_path / "summary.txt").read_text().splitlines() if not line.startswith("#")]
    assert len(lines) == 1 + len(eco_paths.MODES) * len(eco_paths.CORNERS)
    fields = lines[1].split("\t")
    assert fields[2:5] == ["+0.0381", "spare_a/Y", "r1/D"]
    assert fields[5:8] == ["+0.5795", "spare_b/X", "r4/D"]


def test_missing_corner_fails(tmp_path):
    write_run(tmp_path, GOOD, leave_out={("func_n", "ff")})
    assert eco_paths.main(["eco_paths.py", str(tmp_path)]) == 1
    assert not (tmp_path / "summary.txt").exists()


def test_unparsed_line_fails(tmp_path):
    write_run(tmp_path, GOOD + ["spare_c/Y 0.1 0.2"])
    assert eco_paths.main(["eco_paths.py", str(tmp_path)]) == 1


def test_bad_number_fails(tmp_path):
    write_run(tmp_path, ["spare_a/Y\tfast\t2.6\tr1/D\tr2/D"])
    assert eco_paths.main(["eco_paths.py", str(tmp_path)]) == 1


def test_empty_file_fails(tmp_path):
    write_run(tmp_path, [])
    assert eco_paths.main(["eco_paths.py", str(tmp_path)]) == 1


def test_pin_never_constrained_fails(tmp_path):
    write_run(tmp_path, GOOD + ["spare_d/Y\tunconstrained\tunconstrained\t-\t-"])
    assert eco_paths.main(["eco_paths.py", str(tmp_path)]) == 1
    assert "unconstrained in every mode: spare_d/Y" in (tmp_path / "summary.txt").read_text()

"""The fill views script on a made-up platform: it writes the views from a good one and stops on each bad input."""

import json
import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "fill_views.py"

SETTINGS = """<technology>
 <reader-options>
  <lefdef>
   <layer-map>layer_map('areaid.core : 81/2';'met1.drawing : 68/20';'met2.drawing : 69/20')</layer-map>
   <produce-fills>true</produce-fills>
   <special-fills-suffix-string>.FILL</special-fills-suffix-string>
   <special-fills-datatype-string>28</special-fills-datatype-string>
  </lefdef>
 </reader-options>
</technology>
"""

LAYERS = {"met1": 36, "met2": 41, "met3": 34, "met4": 51, "met5": 59}


def platform(tmp_path, settings=SETTINGS, layers=LAYERS):
    folder = tmp_path / "platform"
    folder.mkdir()
    rules = {"layers": {name: {"layer": number, "name": name} for name, number in layers.items()}, "outline": {}}
    (folder / "fill.json").write_text(json.dumps(rules))
    (folder / "sky130hd.lyt").write_text(settings)
    return folder


def run(tmp_path, **kwargs):
    out = tmp_path / "out"
    result = subprocess.run([sys.executable, str(SCRIPT), str(platform(tmp_path, **kwargs)), str(out)],
                            capture_output=True, text=True)
    return result, out


def test_good_platform(tmp_path):
    result, out = run(tmp_path)
    assert result.returncode == 0, result.stderr
    rules = json.loads((out / "fill.json").read_text())
    assert list(rules["layers"]) == ["met1", "met2", "met3", "met4"]
    settings = (out / "sky130hd.lyt").read_text()
    for name in ("met1", "met2", "met3", "met4"):
        assert f"'{name}.FILL : {LAYERS[name]}/28'" in settings
    assert "met5.FILL" not in settings
    assert "'met1.drawing : 68/20'" in settings


def test_no_drawn_metal_in_the_layer_map(tmp_path):
    result, _ = run(tmp_path, settings=SETTINGS.replace("'met1.drawing : 68/20';", ""))
    assert result.returncode != 0
    assert "found 0 layer maps" in result.stderr


def test_fill_not_produced(tmp_path):
    result, _ = run(tmp_path, settings=SETTINGS.replace("<produce-fills>true", "<produce-fills>false"))
    assert result.returncode != 0
    assert "do not produce fill" in result.stderr


def test_metal_missing_from_the_fill_rules(tmp_path):
    result, _ = run(tmp_path, layers={name: number for name, number in LAYERS.items() if name != "met3"})
    assert result.returncode != 0
    assert "no met3" in result.stderr

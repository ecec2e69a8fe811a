"""Run-time copies of the platform's metal fill rules and stream settings, for the block's metal fill.

usage: fill_views.py PLATFORM_DIR OUT_DIR

fill.json keeps the platform's fill rules for met1 to met4 and leaves out met5, whose straps are the
block's supply pins and which chip assembly fills together with the top's own met5.

sky130hd.lyt is the platform's stream settings with a name for each fill layer. Without one, the stream
step numbers the fill layers itself (5/28 to 13/28), where neither the kit's density rules nor its
extraction read them. Each metal's fill goes to the layer that the platform's fill rules give for it,
with the fill datatype of the stream settings.
"""
import json
import re
import sys
from pathlib import Path

FILLED = ("met1", "met2", "met3", "met4")


def main(platform, out):
    platform = Path(platform)
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)

    rules = json.loads((platform / "fill.json").read_text())
    missing = [name for name in FILLED if name not in rules["layers"]]
    if missing:
        sys.exit(f"fill_views: the platform's fill rules have no {', '.join(missing)}")
    rules["layers"] = {name: rules["layers"][name] for name in FILLED}

    settings = (platform / "sky130hd.lyt").read_text()
    datatype = re.search(r"<special-fills-datatype-string>(\d+)</special-fills-datatype-string>", settings)
    suffix = re.search(r"<special-fills-suffix-string>([^<]+)</special-fills-suffix-string>", settings)
    if not datatype or not suffix or "<produce-fills>true</produce-fills>" not in settings:
        sys.exit("fill_views: the stream settings do not produce fill with a suffix and a datatype")
    entries = "".join(
        f"'{name}{suffix.group(1)} : {rules['layers'][name]['layer']}/{datatype.group(1)}';" for name in FILLED
    )
    # the LEF/DEF reader's layer map is the one that names the drawn metal
    pattern = re.compile(r"(<layer-map>layer_map\()('[^<]*'met1\.drawing : 68/20'[^<]*\)</layer-map>)")
    settings, count = pattern.subn(lambda found: found.group(1) + entries + found.group(2), settings)
    if count != 1:
        sys.exit(f"fill_views: found {count} layer maps that name met1.drawing, expected 1")

    (out / "fill.json").write_text(json.dumps(rules, indent=4) + "\n")
    (out / "sky130hd.lyt").write_text(settings)
    print(f"fill_views: fill rules for {', '.join(FILLED)} and stream names for their fill in {out}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])

"""The scan check on small made-up layouts: it passes a good one and fails each bad input."""

import pathlib
import subprocess
import sys

import pytest

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "check_scan.py"

CELL = "sky130_fd_sc_hd__"
FLOP = CELL + "sdfxtp_1"
ENABLE_FLOP = CELL + "sedfxtp_1"
NAND = CELL + "nand2_8"


class Layout:
    def __init__(self):
        self.components = {}
        self.nets = {}

    def add(self, name, master, **pins):
        self.components[name] = master
        for pin, net in pins.items():
            self.nets.setdefault(net, []).append((name, pin))

    def port(self, port, net):
        self.nets.setdefault(net, []).append(("PIN", port))

    def move(self, instance, pin, net):
        for connections in self.nets.values():
            if (instance, pin) in connections:
                connections.remove((instance, pin))
        self.nets.setdefault(net, []).append((instance, pin))

    def rename(self, old, new):
        self.components[new] = self.components.pop(old)
        for connections in self.nets.values():
            connections[:] = [(new if instance == old else instance, pin) for instance, pin in connections]

    def text(self, routed=True):
        lines = ["VERSION 5.8 ;", "DESIGN wimble_cli ;", "UNITS DISTANCE MICRONS 1000 ;",
                 f"COMPONENTS {len(self.components)} ;"]
        for name, master in self.components.items():
            lines.append(f"    - {name} {master} + PLACED ( 0 0 ) N ;")
        lines += ["END COMPONENTS", f"NETS {len(self.nets)} ;"]

        # long nets wrap and carry routing, as a routed DEF does
        for net, connections in self.nets.items():
            pins = [f"( {instance} {pin} )" for instance, pin in connections]
            if not routed:
                lines.append(f"    - {net} " + " ".join(pins) + " + USE SIGNAL ;")
                continue
            lines.append(f"    - {net} " + " ".join(pins[:3]))
            for start in range(3, len(pins), 3):
                lines.append("      " + " ".join(pins[start:start + 3]))
            lines += ["      + USE SIGNAL", "      + ROUTED met1 ( 0 0 ) ( 100 * )",
                      "      NEW met2 ( 100 0 ) ( * 50 ) ;"]
        lines += ["END NETS", "END DESIGN"]
        return "\n".join(lines) + "\n"


def flop_name(chain, index):
    return f"u_unit_{chain}.data\\[{index}\\]$_DFF_P_"


def good_layout(lengths=(3, 3), roots=None):
    """Chain 0 in the hclk root, chain 1 in the ingress root behind a clock gate, or as roots gives (0 or 1)."""
    layout = Layout()

    # clock roots
    layout.add("u_hclk_mux.u_nand_out", NAND, A="hclk_in", B="hclk_scan", Y="hclk_root")
    layout.add("clkbuf_hclk", CELL + "clkbuf_16", A="hclk_root", X="clock_0")
    layout.add("u_ingress.u_root_mux.u_nand_out", NAND, A="ingress_in", B="ingress_scan", Y="ingress_root")
    layout.add("clkdly_ingress", CELL + "clkdlybuf4s50_1", A="ingress_root", X="ingress_delayed")
    layout.add("u_ingress.u_gate.g_scan.u_cell", CELL + "sdlclkp_4", CLK="ingress_delayed", GATE="gate_enable",
               SCE="scan_enable_1", GCLK="clock_1")
    layout.port("hclk", "hclk_in")

    # scan enable tree
    layout.port("scan_en", "scan_en")
    layout.add("scan_enable_buffer_0", CELL + "buf_8", A="scan_en", X="scan_enable_0")
    layout.add("scan_enable_inverter_0", CELL + "inv_4", A="scan_en", Y="scan_enable_inverted")
    layout.add("scan_enable_inverter_1", CELL + "inv_4", A="scan_enable_inverted", Y="scan_enable_1")

    # chains with hold and repair cells between the flops
    for chain, length in enumerate(lengths):
        root = chain if roots is None else roots[chain]
        layout.port(f"scan_in[{chain}]", f"scan_in_{chain}")
        layout.add(f"hold_{chain}", CELL + "dlygate4sd3_1", A=f"scan_in_{chain}", X=f"scan_data_{chain}_0")
        for index in range(length):
            master = ENABLE_FLOP if index == 1 else FLOP
            layout.add(flop_name(chain, index), master, CLK=f"clock_{root}", D=f"d_{chain}_{index}",
                       SCD=f"scan_data_{chain}_{index}", SCE=f"scan_enable_{root}", Q=f"q_{chain}_{index}")
            layout.add(f"logic_{chain}_{index}", NAND, A=f"q_{chain}_{index}", B="hclk_in",
                       Y=f"d_{chain}_{(index + 1) % length}")
            if index == 0:
                layout.add(f"repair_{chain}_a", CELL + "inv_1", A=f"q_{chain}_0", Y=f"repair_{chain}")
                layout.add(f"repair_{chain}_b", CELL + "clkinv_1", A=f"repair_{chain}", Y=f"scan_data_{chain}_1")
            else:
                layout.add(f"repair_{chain}_{index}", CELL + "buf_1", A=f"q_{chain}_{index}",
                           X=f"scan_data_{chain}_{index + 1}")
        layout.add(f"scan_out_{chain}_driver", CELL + "buf_2", A=f"scan_data_{chain}_{length}",
                   X=f"scan_out_{chain}")
        layout.port(f"scan_out[{chain}]", f"scan_out_{chain}")
    return layout


def listing(rows):
    lines = [f"{'chain':<6} {'length':<7} {'root':<8} {'first':<60} last"]
    for chain, length, root, first, last in rows:
        lines.append(f"{chain:<6} {length:<7} {root:<8} {first:<60} {last}")
    return "\n".join(lines) + "\n"


GOOD_LISTING = [(0, 3, "hclk", flop_name(0, 0), flop_name(0, 2)),
                (1, 3, "ingress", flop_name(1, 0), flop_name(1, 2))]


def run(tmp_path, layout, chains=None, pending=None, count=2):
    text = layout if isinstance(layout, str) else layout.text()
    (tmp_path / "layout.def").write_text(text)
    command = [sys.executable, str(SCRIPT), "--def", str(tmp_path / "layout.def"), "--chains-expected", str(count)]
    if chains is not None:
        (tmp_path / "scan_chains").write_text(chains)
        command += ["--chains", str(tmp_path / "scan_chains")]
    if pending is not None:
        (tmp_path / "pending").write_text(pending)
        command += ["--pending", str(tmp_path / "pending")]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_good_layout_passes(tmp_path):
    code, out = run(tmp_path, good_layout(), chains=listing(GOOD_LISTING))
    assert code == 0, out
    assert "scan check: pass" in out
    assert "FAIL" not in out
    assert "0      hclk          3    2" in out
    assert "1      ingress       3    2" in out


def test_placed_layout_passes(tmp_path):
    code, out = run(tmp_path, good_layout().text(routed=False), chains=listing(GOOD_LISTING))
    assert code == 0, out
    assert "scan check: pass" in out


def test_broken_chain_fails(tmp_path):
    layout = good_layout()
    layout.move(flop_name(0, 1), "SCD", "floating")
    code, out = run(tmp_path, layout)
    assert code == 1
    assert "FAIL scan_chain_trace chain 0 breaks" in out
    assert "FAIL scan_chain_flops 2 of 6" in out


def test_forked_chain_fails(tmp_path):
    layout = good_layout()
    layout.move(flop_name(1, 2), "SCD", "scan_data_0_1")
    code, out = run(tmp_path, layout)
    assert code == 1
    assert "FAIL scan_chain_trace chain 0 forks" in out


def test_closed_loop_fails(tmp_path):
    layout = good_layout()
    layout.move(flop_name(0, 1), "SCD", "scan_data_0_3")
    code, out = run(tmp_path, layout)
    assert code == 1
    assert "FAIL scan_chain_trace chain 0 breaks after u_unit_0.data[0]$_DFF_P_" in out
    assert "FAIL scan_chain_flops 2 of 6" in out


def test_pin_on_two_nets_fails(tmp_path):
    layout = good_layout()
    layout.nets["scan_data_0_3"].append((flop_name(0, 0), "SCD"))
    code, out = run(tmp_path, layout)
    assert code == 1
    assert "FAIL scan_input pin u_unit_0.data\\[0\\]$_DFF_P_ SCD is on nets" in out


def test_chain_to_wrong_port_fails(tmp_path):
    layout = good_layout()
    layout.move("scan_out_0_driver", "X", "scan_out_1")
    layout.move("scan_out_1_driver", "X", "scan_out_0")
    code, out = run(tmp_path, layout)
    assert code == 1
    assert "FAIL scan_chain_trace chain 0 ends on port scan_out[1]" in out


def test_chain_crossing_roots_fails(tmp_path):
    layout = good_layout()
    layout.move(flop_name(0, 2), "CLK", "clock_1")
    code, out = run(tmp_path, layout)
    assert code == 1
    assert "FAIL scan_chain_roots chain 0 mixes clock roots" in out


def test_flop_without_root_fails(tmp_path):
    layout = good_layout()
    layout.add("stray_clock", CELL + "nand2_1", A="hclk_in", B="hclk_in", Y="stray")
    layout.move(flop_name(1, 0), "CLK", "stray")
    code, out = run(tmp_path, layout)
    assert code == 1
    assert "FAIL scan_chain_roots 1 scan flops reach neither chain root" in out


def test_roots_of_unequal_size_pass(tmp_path):
    code, out = run(tmp_path, good_layout(lengths=(17, 17, 17, 16), roots=(0, 0, 0, 1)), count=4)
    assert code == 0, out
    assert "longest 17, even split 16.8, 1.5% over" in out


def test_long_chain_over_split_fails_and_can_be_listed(tmp_path):
    layout = good_layout(lengths=(53, 47))
    code, out = run(tmp_path, layout)
    assert code == 1
    assert "FAIL scan_chain_lengths the longest chain of 53 is 6.0% over the even split of 50.0" in out

    code, out = run(tmp_path, layout, pending="scan_chain_lengths  longest chain over the split\n")
    assert code == 0, out
    assert "LISTED scan_chain_lengths" in out
    assert "scan check: pass" in out


def test_chains_of_one_root_two_apart_fail(tmp_path):
    code, out = run(tmp_path, good_layout(lengths=(25, 23, 24, 24), roots=(0, 0, 1, 1)), count=4)
    assert code == 1
    assert "FAIL scan_chain_lengths chains of root hclk are 23 to 25 long, more than 1 apart" in out
    assert "over the even split" not in out


def test_lengths_of_the_block_pass():
    sys.path.insert(0, str(SCRIPT.parent))
    import check_scan

    lengths = [906] * 4 + [1012] * 9 + [1013] * 3
    roots = ["ingress"] * 4 + ["hclk"] * 12
    assert check_scan.length_faults(lengths, roots) == []
    assert check_scan.length_faults([906] * 4 + [1012] * 9 + [1014] * 3, roots)


@pytest.mark.parametrize("name", ["u_ingress.u_writer.u_reset_sync.stage_0$_DFF_PN0_",
                                  "u_core_reset.stage_0$_DFF_PN0_",
                                  "u_ingress.u_reader.u_pointer_sync.stage\\[0\\]\\[3\\]$_DFF_PP0_",
                                  "u_ingress.u_select_w.u_want_sync.stage\\[0\\]$_DFF_PP0_"])
def test_chain_ending_on_first_stage_fails(tmp_path, name):
    layout = good_layout()
    layout.rename(flop_name(1, 2), name)
    code, out = run(tmp_path, layout)
    assert code == 1
    assert "FAIL scan_chain_sync_end chain 1 ends on synchronizer first stage" in out


@pytest.mark.parametrize("name", ["u_ingress.u_writer.u_reset_sync.stage_1$_DFF_PN0_",
                                  "u_ingress.u_reader.u_pointer_sync.stage\\[1\\]\\[0\\]$_DFF_PP0_",
                                  "u_estimator.power_stage$_DFF_P_"])
def test_chain_ending_on_later_stage_passes(tmp_path, name):
    layout = good_layout()
    layout.rename(flop_name(1, 2), name)
    code, out = run(tmp_path, layout)
    assert code == 0, out


def test_scan_enable_driving_many_pins_fails(tmp_path):
    layout = good_layout(lengths=(33, 33))
    for chain in range(2):
        for index in range(33):
            layout.move(flop_name(chain, index), "SCE", "scan_en")
    code, out = run(tmp_path, layout)
    assert code == 1
    assert "FAIL scan_enable_tree 1 scan_en nets drive more than 64 pins (scan_en 68)" in out


def test_scan_enable_through_logic_fails(tmp_path):
    layout = good_layout()
    layout.add("enable_gate", NAND, A="scan_en", B="hclk_in", Y="gated_enable")
    layout.move(flop_name(0, 1), "SCE", "gated_enable")
    layout.move(flop_name(1, 1), "SCE", "scan_enable_inverted")
    code, out = run(tmp_path, layout)
    assert code == 1
    assert "FAIL scan_enable_tree 2 scan flops" in out


def test_flop_in_no_chain_fails(tmp_path):
    layout = good_layout()
    layout.add("u_unit_0.spare$_DFF_P_", FLOP, CLK="clock_0", D="d_spare", SCD="q_spare", SCE="scan_enable_0",
               Q="q_spare")
    code, out = run(tmp_path, layout)
    assert code == 1
    assert "FAIL scan_chain_flops 1 of 7 scan flops are in no chain (u_unit_0.spare$_DFF_P_)" in out


def test_wrong_chain_count_fails(tmp_path):
    layout = good_layout(lengths=(3, 3, 3))
    layout.move(flop_name(2, 0), "CLK", "clock_0")
    layout.move(flop_name(2, 1), "CLK", "clock_0")
    layout.move(flop_name(2, 2), "CLK", "clock_0")
    code, out = run(tmp_path, layout)
    assert code == 1
    assert "FAIL scan_chain_count scan_in ports [0, 1, 2]" in out


def test_disagreeing_listing_fails(tmp_path):
    rows = [GOOD_LISTING[0], (1, 4, "hclk", flop_name(1, 0), flop_name(1, 1))]
    code, out = run(tmp_path, good_layout(), chains=listing(rows))
    assert code == 1
    assert "FAIL scan_chain_listing chain 1 length is 4 in the listing and 3 in the DEF" in out
    assert "FAIL scan_chain_listing chain 1 root is hclk" in out
    assert "FAIL scan_chain_listing chain 1 last" in out

    code, out = run(tmp_path, good_layout(), chains=listing(GOOD_LISTING[:1]))
    assert code == 1
    assert "FAIL scan_chain_listing the listing has 1 chains" in out


def test_missing_section_fails(tmp_path):
    text = good_layout().text()
    code, out = run(tmp_path, text[:text.index("NETS ")] + "END DESIGN\n")
    assert code == 1
    assert "FAIL scan_input no NETS section" in out

    code, out = run(tmp_path, text[text.index("NETS "):])
    assert code == 1
    assert "FAIL scan_input no COMPONENTS section" in out


def test_unparsed_component_fails(tmp_path):
    text = good_layout().text().replace("    - clkbuf_hclk ", "    -clkbuf_hclk ")
    code, out = run(tmp_path, text)
    assert code == 1
    assert "FAIL scan_input unparsed component" in out


def test_unparsed_net_fails(tmp_path):
    text = good_layout().text().replace("( hold_0 A )", "( hold_0 A")
    code, out = run(tmp_path, text)
    assert code == 1
    assert "FAIL scan_input unparsed connection" in out


def test_component_count_mismatch_fails(tmp_path):
    layout = good_layout()
    count = len(layout.components)
    text = layout.text().replace(f"COMPONENTS {count} ;", f"COMPONENTS {count + 1} ;")
    code, out = run(tmp_path, text)
    assert code == 1
    assert "FAIL scan_input" in out


def test_missing_files_fail(tmp_path):
    code, out = run(tmp_path, good_layout())
    assert code == 0, out

    result = subprocess.run([sys.executable, str(SCRIPT), "--def", str(tmp_path / "none.def")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL scan_input cannot read" in result.stdout

    result = subprocess.run([sys.executable, str(SCRIPT), "--def", str(tmp_path / "layout.def"),
                             "--chains-expected", "2", "--pending", str(tmp_path / "none")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL scan_input cannot read" in result.stdout

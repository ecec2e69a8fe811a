# settings that both configurations share: the modes, macros, exceptions, crossings, scan, decks and power

[[mode]]
name = "func_w"
sdc = ["constraints/func_w.sdc"]

[[mode]]
name = "func_n"
sdc = ["constraints/func_n.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# run-time copies with an antenna gate area on every input pin (scripts/kit_views.sh)
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = [
  "u_map.u_bank_*.u_macro/addr0",
  "u_map.u_bank_*.u_macro/wmask0",
  "u_map.u_bank_*.u_macro/addr1",
  "u_estimator.u_signature.u_macro/addr0",
  "u_estimator.u_signature.u_macro/wmask0",
  "u_estimator.u_signature.u_macro/addr1",
  "u_tracker.u_metrics.u_macro/addr0",
  "u_tracker.u_metrics.u_macro/wmask0",
  "u_tracker.u_metrics.u_macro/addr1",
  "u_tracker.u_survivors.u_macro/addr0",
  "u_tracker.u_survivors.u_macro/wmask0",
  "u_tracker.u_survivors.u_macro/addr1",
]
reason = "The typical SRAM view limits address and mask transitions to 0.04 ns, which no sky130hd cell meets at the slow corner (design review DR-10). A buf_12 beside each pin drives it, and the pins are held to the transition limit of the constraints."

# ports the logic does not use
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the AHB slave takes single word accesses, so burst type and protection are not used, and a BUSY transfer is treated as IDLE"

# resets
[[crossing]]
scheme = "reset"
from = ["fe_rst_n"]
modes = ["func_w", "func_n"]
reason = "front-end reset pin, asserted asynchronously and released through a synchronizer in each ingress clock"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage_1"]
modes = ["func_w", "func_n"]
reason = "the core reset also stops the clock mux and resets the write side of the fifo, and is released through the reset synchronizers of the enable synchronizers in each raw ingress clock and of the writer in the ingress clock"

# ingress fifo
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_writer.write_gray", "u_ingress.u_reader.read_gray"]
reason = "fifo pointers in Gray code, each synchronized in the other side's clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_writer.write_phase", "u_ingress.u_reader.u_phase.phase"]
reason = "reset handshake of the fifo, a state in Gray order that each side synchronizes from the other"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.u_fifo.*"]
reason = "fifo entries are written in the ingress clock and read in hclk only once the synchronized write pointer shows them"

# mode switch
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_control.window_token"]
reason = "switch-window token in Gray order, synchronized in the ingress clock to tag the closing beat"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_control.want_w", "u_ingress.u_control.want_n", "u_ingress.u_select_w.enable", "u_ingress.u_select_n.enable", "u_ingress.u_select_w.u_other_sync.stage*", "u_ingress.u_select_n.u_other_sync.stage*"]
reason = "mux requests from hclk, gate enables interlocked between the raw ingress clocks, and the settled state back to hclk, each through a synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the layout flow after synthesis, and the RTL ties scan_out low"

# the block carries its own metal fill on met1 to met4, so the kit's density rules are run on it
[decks]
density = true

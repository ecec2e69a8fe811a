include = ["signoff/wimble_cli.limits.toml", "signoff/wimble_cli.common.toml"]

# release 1.2: the patched copy of the sources (make eco-source) and the eco on release 1.1's routed
# database (make eco-layout); equivalence takes the patched sources synthesized (make eco-synth)
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/wimble_cli.v"
def = "build/flow/results/sky130hd/wimble_cli/release_1_2/6_final.def"
gds = "build/flow/results/sky130hd/wimble_cli/release_1_2/6_final.gds"

# spare gates reconnected and one buffer added in a filler run, nothing else placed, moved or resized,
# so the base layers change only there. The eco's wires lie on li1 to met3 (via pads on li1, routes on
# met1 to met3), so via3, met4, via4 and met5 are held unchanged
[frozen]
start = "build/flow/results/sky130hd/wimble_cli/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["via3", "met4", "via4", "met5"]
reason = "the release 1.2 function is made with spare gates of release 1.1's routed layout and one new buffer, and only the nets that they touch are routed again, on met1 to met3"

# the patched testbench names each run with the copy's cases
[power]
workload = "test=workload,cases=cases"

# the one buffer, and the nets whose pins changed, as the run record lists them
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 24
max = 24

# hand-off views of the eco layout, committed under views/release_1_2/ and rebuilt by make eco-handoff
[[rebuilt]]
committed = "views/release_1_2/lef/wimble_cli.lef"
built = "build/handoff_release_1_2/lef/wimble_cli.lef"

[[rebuilt]]
committed = "views/release_1_2/pins/wimble_cli.pins.csv"
built = "build/handoff_release_1_2/pins/wimble_cli.pins.csv"

[[rebuilt]]
committed = "views/release_1_2/lib/*.lib"
built = "build/handoff_release_1_2/lib/*.lib"

[[rebuilt]]
committed = "views/release_1_2/sdc/*.sdc"
built = "build/handoff_release_1_2/sdc/*.sdc"

set ingress_clock clk_w
set ingress_valid_ns 7.3

# in mode w the n gate's inverted output is held high at the or gate, so the ingress root carries clk_w alone
set_case_analysis 1 [get_pins u_ingress.u_or_nand/B]

source constraints/functional.sdc

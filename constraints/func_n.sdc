set ingress_clock clk_n
set ingress_valid_ns 9.8

# in mode n the w gate's inverted output is held high at the or gate, so the ingress root carries clk_n alone
set_case_analysis 1 [get_pins u_ingress.u_or_nand/A]

source constraints/functional.sdc

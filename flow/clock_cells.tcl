# hand-placed clock cells: the hclk scan mux at the die centre, where the hclk and scan_clk trunks meet,
# and the raw scan muxes, the glitch-free mux and the ingress scan mux beside the clk_w and clk_n pins.
# They are held through global placement and kept as built (dont_touch), since repair resizes them one
# by one and unbalances the matched stages.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set pin_y [expr {[[[$block findBTerm clk_w] getBBox] yMin] / double($dbu)}]
set west [expr {[[$block getCoreArea] xMin] / double($dbu) + 2}]

# name, x and y in um
set clock_cells [list \
    u_hclk_mux.u_inv_select [expr {$centre_x - 10}] $centre_y \
    u_hclk_mux.u_nand_0     [expr {$centre_x - 6}]  $centre_y \
    u_hclk_mux.u_nand_out   $centre_x               $centre_y \
    u_hclk_mux.u_nand_1     [expr {$centre_x + 6}]  $centre_y \
    u_ingress.u_raw_w_mux.u_inv_select $west                 [expr {$pin_y - 6}] \
    u_ingress.u_raw_w_mux.u_nand_0     [expr {$west + 4}]    [expr {$pin_y - 6}] \
    u_ingress.u_raw_w_mux.u_nand_1     [expr {$west + 10}]   [expr {$pin_y - 6}] \
    u_ingress.u_raw_w_mux.u_nand_out   [expr {$west + 16}]   [expr {$pin_y - 6}] \
    u_ingress.u_raw_n_mux.u_inv_select $west                 [expr {$pin_y + 14}] \
    u_ingress.u_raw_n_mux.u_nand_0     [expr {$west + 4}]    [expr {$pin_y + 14}] \
    u_ingress.u_raw_n_mux.u_nand_1     [expr {$west + 10}]   [expr {$pin_y + 14}] \
    u_ingress.u_raw_n_mux.u_nand_out   [expr {$west + 16}]   [expr {$pin_y + 14}] \
    u_ingress.u_gate_w.g_plain.u_cell  [expr {$west + 22}]   $pin_y \
    u_ingress.u_gate_n.g_plain.u_cell  [expr {$west + 22}]   [expr {$pin_y + 8}] \
    u_ingress.u_or_inv_w               [expr {$west + 34}]   $pin_y \
    u_ingress.u_or_inv_n               [expr {$west + 34}]   [expr {$pin_y + 8}] \
    u_ingress.u_or_nand                [expr {$west + 38}]   [expr {$pin_y + 4}] \
    u_ingress.u_root_mux.u_inv_select  [expr {$west + 44}]   [expr {$pin_y + 4}] \
    u_ingress.u_root_mux.u_nand_0      [expr {$west + 48}]   [expr {$pin_y + 4}] \
    u_ingress.u_root_mux.u_nand_1      [expr {$west + 54}]   [expr {$pin_y + 4}] \
    u_ingress.u_root_mux.u_nand_out    [expr {$west + 60}]   [expr {$pin_y + 4}] \
]

foreach {name x y} $clock_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {. /} $name]]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 961 "no clock cell $name"
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}
utl::info FLW 962 "[expr {[llength $clock_cells] / 3}] clock cells placed and kept"

# parasitics of the routed layout at one corner, from the kit's extraction rules for that corner
read_db $::env(HANDOFF_LAYOUT)

# via resistances of the kit's Magic technology file (extract section), in ohms a cut
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 $::env(HANDOFF_CORNER)
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)

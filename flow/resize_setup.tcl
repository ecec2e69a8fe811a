# test_mode and scan_en hold one value in every mode, so repair would see no edge on them and leave their wide
# nets unbuffered; they are freed for this repair and held again after it
unset_case_analysis [get_ports {test_mode scan_en}]

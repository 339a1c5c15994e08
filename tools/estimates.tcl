# laypnr prices clock trunks on global routes by the per-layer values alone unless it has the rules
set_extraction_rules_file $::rc_rules

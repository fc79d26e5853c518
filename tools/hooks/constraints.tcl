# laypnr, after every reading of the constraints: wire estimates follow the
# kit's extraction rules rather than the flat set_wire_rc values.
set_extraction_rules_file $::env(RCX_RULES)

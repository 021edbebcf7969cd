# Tree builder's wire estimates from the kit's extraction rules
set_extraction_rules_file $::env(ACQ_RCX_RULES)

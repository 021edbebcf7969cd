# Estimates from the extraction rules
# On the platform's wire values the tree builder saw 60 ps of skew, and the
# routed, extracted tree spread its registers by 150 ps and more: trunks on
# Metal4 and Metal5 came out faster than estimated. With the kit's extraction
# rules read, the builder's estimates foretell extraction layer by layer.
set_extraction_rules_file $::env(ACQ_RCX_RULES)

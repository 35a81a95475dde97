# WIRE ESTIMATE
# The repairs behind global routing estimate wires with the same extraction rules as the tree step, so that hold and
# setup are judged on one reading of the clock tree from the tree to the routed layout.
set_extraction_rules_file $::env(RCX_RULES)

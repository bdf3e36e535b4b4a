# Wire estimates from the extraction rules (place-and-route tool)
# The tool then prices each net as its extraction would, from the rules file of the
# sign-off extraction, until set_layer_rc is given again. Its forecast has one model for
# every corner, so it is the nominal extraction.
set_extraction_rules_file $::env(EXTRACTION_RULES)

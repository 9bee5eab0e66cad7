# Parasitics of the routed macro at nominal, from the kit's extraction rules

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

# The rules hold one model, so every corner starts from this extraction
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(OUT)

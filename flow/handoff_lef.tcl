read_db $::env(DB)

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $::env(OUT)

set level $::env(LEVEL)

read_db $::env(SOURCE_DIR)/$level.odb
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$level.lef

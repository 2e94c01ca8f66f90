# DEF of the placed top, for the picture
read_db $::env(BUILD_DIR)/3_place.odb
write_def $::env(BUILD_DIR)/3_place.def

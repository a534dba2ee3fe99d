source flow/load.tcl
read_libraries
read_db $::env(PICTURE_ODB)
write_def $::env(PICTURE_DEF)

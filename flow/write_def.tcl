# DEF of a layout database, for sign-off and pictures
read_db $::env(LAYOUT_DB)
write_def $::env(DEF)

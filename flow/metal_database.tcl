# Database of a metal revision from its spliced DEF

foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_DEF)
write_db $::env(METAL_DB)

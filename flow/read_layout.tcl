# A database from a DEF, with the technology and cell views it names
read_lef $::env(LAYOUT_TECH_LEF)
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
write_db $::env(LAYOUT_ODB)

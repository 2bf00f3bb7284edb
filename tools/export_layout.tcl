read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
if {[info exists ::env(VERILOG_FILE)] && $::env(VERILOG_FILE) ne ""} {
    write_verilog $::env(VERILOG_FILE)
}

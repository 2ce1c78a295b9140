# Cell mirroring for wire length, in a session of its own
# In a session that has run threaded steps, optimize_mirroring mirrored a different set of cells from
# the same database on every run (11,252 to 11,254 in the slice's tree stage). In a fresh session that
# only reads the database it repeats exactly.
source flow/settings.tcl
source flow/libs.tcl
read_db $::env(DB_IN)
optimize_mirroring
check_placement -verbose
write_db $::env(DB_OUT)

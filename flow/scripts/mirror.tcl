# Compositor slice cell mirroring

# Mirror in a session that holds only the database as read from disk
# optimize_mirroring takes the cells in the order of their addresses in memory. After the
# repairs of the same session, that order changed from run to run, and in run 12 four hold
# buffers of the post-CTS stage came out mirrored the other way. Read back from disk, the cells
# lie in memory in the database's own order, so the result repeats.
set input $::env(MIRROR_INPUT)
set output $::env(MIRROR_OUTPUT)
read_db $input
optimize_mirroring
global_connect
check_placement -verbose
write_db $output

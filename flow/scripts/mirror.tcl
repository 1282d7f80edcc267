# Compositor slice cell mirroring

# Mirror in a session that holds only the database as read from disk
# After the repairs of the same session, optimize_mirroring gave other results from one
# database in different runs (run 12 mirrored four hold buffers of the post-CTS stage the other
# way), as if it took the cells in memory order. On a database read back from disk it repeated
# in every run.
set input $::env(MIRROR_INPUT)
set output $::env(MIRROR_OUTPUT)
read_db $input
optimize_mirroring
global_connect
check_placement -verbose
write_db $output

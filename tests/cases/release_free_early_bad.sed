# -----------------------------------------------------------------------------
# release_free_early_bad.sed
# Release logic that frees a row before its last read
# -----------------------------------------------------------------------------

# u_ram0 counts as having read the second queue entry, so that entry's row is
# freed once the other seven SRAMs have read it, one edge early whenever an
# RMW read delays u_ram0.
s/second_now_read = second_now_read & ((taken\[r\] == 2'd2)/second_now_read = second_now_read \& ((r == 0) | (taken[r] == 2'd2)/

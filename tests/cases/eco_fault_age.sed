# offered entries loaded by index, the lowest first, instead of oldest first
s/^\(\s*bisnp_choice = \)bisnp_oldest_q & \(bisnp_ready_entries;\)$/\1\2/

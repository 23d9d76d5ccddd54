# a new entry counts the result written in its allocating cycle, its own lookup's, as earlier
s/^\(\s*assign results_queued = \)pending - {{(PENDING_W-1){1'b0}}, taken_q};$/\1results_pending_next;/

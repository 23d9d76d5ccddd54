# the acknowledgement register loses its reset
s/^\(\s*\)pm_slice_on_ack <= 1.b0;/\1pm_slice_on_ack <= pm_slice_on_ack;/

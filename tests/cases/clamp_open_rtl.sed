# gate 99 of every clamp, the slice's res_valid, stays open with the rail off
s/\.B(open)/.B(open || index == 99)/

# the arbiter counts the results accepted in the cycle before as still in the top
s/^\(\s*assign present\[slice\]\[stream\] = in_top\[slice\]\[stream\]\) - COUNT_W'(results_left\[stream\]\[slice\]);$/\1;/

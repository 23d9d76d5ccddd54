# the die made ten times as wide, so that the same cells fill a tenth of it
s/^DIEAREA ( \([-0-9]*\) \([-0-9]*\) ) ( \([0-9]*\) /DIEAREA ( \1 \2 ) ( \30 /

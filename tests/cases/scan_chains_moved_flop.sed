# Last flop of chain 3 listed as the last of chain 4
s/^3 1382 \(.*\)$/4 1382 \1/

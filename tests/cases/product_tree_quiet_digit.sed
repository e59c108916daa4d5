s/bits\[2\] & ~(bits\[1\] & bits\[0\])/bits[2]/

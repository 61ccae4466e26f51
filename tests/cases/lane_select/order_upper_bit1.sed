# bit 1 of the inverted upper half of head 20 stuck at 1 in its order against head 21
s/upper = second\[TIME_BITS-1:HALF\] + ~first\[TIME_BITS-1:HALF\] + /upper = second[TIME_BITS-1:HALF] + (~first[TIME_BITS-1:HALF] | (g == 5 \&\& a == 0 \&\& b == 1 ? HALF'(2) : HALF'(0))) + /

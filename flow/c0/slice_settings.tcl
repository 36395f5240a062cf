# a bank's clock gate stands beside the bank's clock pin and drives a0's bank buffer there, which keeps the
# pin's edge at a0's (23 to 26 ps at SS on the 25 fF pin, against the macro's 227 ps limit); the gate itself,
# with one buffer to drive, is sized for a short delay
set bank_gate_cell ICGx2_ASAP7_75t_L

# the tree's skew bound, with the reserve that the tree builder keeps for routing inside it; at a0's 20 ps the
# reserve took the whole bound, and the builder padded the branches near the clock pin to the gated ones, which
# put the slice's port registers 228 ps after the pin (a0: 200 ps); at 25 ps they lie 169 to 190 ps after it
set tree_skew 25

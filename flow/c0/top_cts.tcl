# the clock tree stage as a0's, with the slices' trunk built of the strong tree cells alone. Built of every
# tree cell, the trunk took BUFx4 and BUFx6f cells on its long branches to the middle slices, six levels and
# 25 cells for 8 pins; those branches came out 20 to 32 ps slower on routed wires than the tree builder's
# estimate, the middle slices' port registers came last, and the spine's chain waited for them, which put the
# mean insertion at both levels 2 ps over the 400 ps planned. Of BUFx12f and larger the trunk has four levels
# and 15 cells and reaches the slice pins some 17 ps sooner.
set trunk_cells {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
source flow/top/cts.tcl

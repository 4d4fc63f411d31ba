# One entry clock gate enable 0.5 ns short after the tree: the timing gate must fail on it
s|^\(u_btic\.g_entry\[56\]\.u_gate\.u_gate/GATE\)\t.*|\1\t-0.5000|

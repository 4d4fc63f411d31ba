# Final DEF with apb_paddr[0] one Metal3 track (0.42 um) higher on the west edge
/^    - apb_paddr\[0\] + NET/,/ FIXED / s/+ FIXED ( 360 222600 ) N ;/+ FIXED ( 360 223020 ) N ;/

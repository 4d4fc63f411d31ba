# Routed DEF of the 64-entry derivative with fetch_req moved from the south edge to the north edge
/^    - fetch_req + NET/,/ FIXED / s/+ FIXED ( 1253760 360 ) N ;/+ FIXED ( 1253760 937080 ) S ;/

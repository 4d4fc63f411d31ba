# Plan report of the 64-entry derivative's spares with a copy of its first cluster as one more
/^spare_c001 /{p;s/^spare_c001/spare_c999/;}

# Fafnir-ILKRX constraints, mode func_a

set ::ilkrx_mode func_a
source constraints/ilkrx.sdc

# Fafnir-ILKRX constraints, mode func_b

set ::ilkrx_mode func_b
source constraints/ilkrx.sdc

# Fafnir-ILKRX constraints, mode shift

set ::ilkrx_mode shift
source constraints/ilkrx.sdc

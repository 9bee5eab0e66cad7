# Bounds that no pin meets, since every row lies further from the die edge
# fails on: um limit
set ::env(LENGTH_LIMIT) 5
set ::env(CAP_LIMIT) 0.001

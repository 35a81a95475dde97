# REPAIR BY SIZING
# The tree step leaves 30% of the cells on SLVT. Repair behind global routing may size and buffer, but swaps no
# threshold, because its swaps took the routed tile from 30% to 32.4%, over the 32% of the specification.
set ::env(SKIP_VT_SWAP) 1

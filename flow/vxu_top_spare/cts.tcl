source $::env(SPARE_TOP_CTS_TCL)

# SPARE CELLS FIXED
# The trunk's buffers and gates are held where they are drawn, so the spares are fixed only once the tree and its
# delay stages stand. Until then the legalizer may move a spare off a trunk buffer.
set spare_prefix spare_top
source flow/common/spare_fix.tcl

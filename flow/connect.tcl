# ============================================================================
# connect.tcl
# Supply pins of cells added by repair
# ============================================================================
# Buffers and tie cells that repair inserts after the power grid come in with
# their supply pins open, so the stored connection rules are applied again.
global_connect

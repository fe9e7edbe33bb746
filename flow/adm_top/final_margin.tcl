# adm_top final hold round's margin

# The margin, in ps, that the final stage's hold round repairs to above the
# top's own (ADM_ECO_HOLD_MARGIN), and that the branch trim before it keeps
# (flow/adm_top/final_eco.tcl and flow/adm_top/final_hold.tcl).
set ::adm_hold_extra 8.0

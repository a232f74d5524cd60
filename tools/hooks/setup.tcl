# ============================================================================
# setup.tcl - session settings of the layout tool
# ============================================================================

# The layout tool buffers every net into or over a hardened block against
# crosstalk, which no sign-off limit asks for. A level whose settings turn
# crosstalk repair off leaves these cures out.
if {[env_value CROSSTALK_REPAIR 1] == 0} {
    set_signoff_parts -noise_cures 0
}

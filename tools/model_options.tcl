# ============================================================================
# model_options.tcl : layout tool settings for the Liberty models
# ============================================================================

# Inputs of a gate that share one net are timed one at a time, as sign-off's
# timer does. The default times them as switching together and shortens their
# early delays, so the model asked more input hold than flat timing.
set_joint_inputs 0

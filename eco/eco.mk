# ==============================================================================
# eco.mk
# Functional ECO on a routed database
# ==============================================================================

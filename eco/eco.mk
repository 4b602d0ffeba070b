# ---------------------------------------------------------------
# eco.mk  Peak-suppression ECO patches, model and bench
# ---------------------------------------------------------------

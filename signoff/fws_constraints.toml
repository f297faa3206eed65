# ==========================================================================
# fws_constraints.toml   Crossings, inserted logic and timing entries
# ==========================================================================

# ==============================================================================
# sre_c0_study.toml        Revision C0 power of any bench run
# ==============================================================================

# The C0 configuration with its power taken from the run given by
# -D run=..., for instance run=test=resize
include = ["signoff/sre_c0.toml"]

[vars]
run = "test=workload"

[power]
workload = "$run"

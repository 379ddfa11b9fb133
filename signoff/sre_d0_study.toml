# ==============================================================================
# sre_d0_study.toml        Revision D0 power of any bench run
# ==============================================================================

# The D0 configuration with its power taken from the run given by
# -D run=..., for instance run=test=resize
include = ["signoff/sre_d0.toml"]

[vars]
run = "test=workload"

[power]
workload = "$run"

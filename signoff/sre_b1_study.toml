# ==============================================================================
# sre_b1_study.toml        Revision B1 power of any bench run
# ==============================================================================

# The released B1 configuration with its power taken from the run given by
# -D run=..., for instance run=test=resize
include = ["signoff/sre_b1.toml"]

[vars]
run = "test=workload"

[power]
workload = "$run"

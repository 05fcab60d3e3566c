# Bank partition after a late change by ECO: the partition's own limits, unchanged
include = "signoff/l2_bank.limits.toml"

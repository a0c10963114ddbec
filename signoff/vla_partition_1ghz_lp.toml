include = ["signoff/vla_partition_1ghz_lp.limits.toml", "signoff/vla_partition_common.toml"]
name = "vla_partition-1ghz-lp"

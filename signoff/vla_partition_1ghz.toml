include = ["signoff/vla_partition_1ghz.limits.toml", "signoff/vla_partition_common.toml"]
name = "vla_partition-1ghz"

include = ["signoff/vla_top_1ghz.limits.toml", "signoff/vla_top_common.toml"]
name = "vla_top-1ghz"

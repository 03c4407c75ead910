# The sustained workload's power at the FF corner, for the integration notes. Sign-off's own
# power figure is taken at the typical corner by the main configuration.
include = "signoff/txffe_eco.toml"
name = "txffe_eco-power-FF"

[power]
corner = "FF"

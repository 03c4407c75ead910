# The sustained workload's power at the FF corner, for the integration notes. Sign-off's own
# power figure is taken at the typical corner by the main configuration.
include = "signoff/txffe.toml"
name = "txffe-power-FF"

[power]
corner = "FF"

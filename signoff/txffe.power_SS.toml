# The sustained workload's power at the SS corner, for the integration notes. Sign-off's own
# power figure is taken at the typical corner by the main configuration.
include = "signoff/txffe.toml"
name = "txffe-power-SS"

[power]
corner = "SS"

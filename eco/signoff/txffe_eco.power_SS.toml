# The sustained workload's power at the SS corner, for the integration notes. Sign-off's own
# power figure is taken at the typical corner by the main configuration.
include = "signoff/txffe_eco.toml"
name = "txffe_eco-power-SS"

[power]
corner = "SS"

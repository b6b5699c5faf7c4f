// ============================================================================
// power.vlt
// Simulator settings for the traced bench
// ============================================================================

`verilator_config

// With tracing on, the localize step stops on the bench's clock fork with an
// internal error. Keeping the bench's variables public avoids it.
public_flat_rw -module "fme_tb" -var "*"

// ============================================================================
// psd_build.vh
// Build options shared by both levels
// ============================================================================

// Multiply-accumulate lanes per partition, 1 to 4
`define PSD_MAC_LANES 2
